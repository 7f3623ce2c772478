Partition synthesis
===================

First synthesis of ``atu_partition`` with the RTL as first delivered, hierarchical
(``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``), LVT then SLVT, an empty adder map and
``-noabc``, at the graded slow corner.

Crash in the second coarse pass
-------------------------------

The first attempt stopped inside Yosys::

   7.5.3. Executing OPT_DFF pass (perform DFF optimizations).
   7.5.4. Executing OPT_CLEAN pass (remove unused cells and wires).
   Command terminated by signal 11

The same run without ``-noabc`` crashed at the same place, and a flat run passed, so the cause lies
in the hierarchical path. That path runs the coarse passes twice: once before the hierarchy is
chosen and again with ``-flatten``. Writing the design out after each pass of the second run
showed that ``fsm`` leaves an ``$alu`` in ``atu_ingress`` with an empty input (from the increment
``resolve_index + 6'd1``)::

   cell $alu $auto$alumacc.cc:548:replace_alu$28100
     parameter \B_WIDTH 6
     connect \B

``opt_clean`` then fails an assertion on that cell in a worker thread, and the assertion's own
message recurses until the stack overflows. The RTL is legal; the fault is the tool's.

The fix is ``-nofsm`` in ``SYNTH_ARGS``, which reaches only the second coarse pass and the fine
pass. State machines are still extracted and recoded in the first pass. With it, synthesis ran to
the end in 7 minutes.

First count
-----------

=====================  ==========  ==========
figure                 partition   top
=====================  ==========  ==========
cells                  92,563      44,322
flops                  19,218      15,561
area, macros included  21,933 um2  11,246 um2
macro area (Liberty)   9,270 um2   2,647 um2
SLVT share             23.1%       17.4%
cell limit (sign-off)  72,000      42,000
=====================  ==========  ==========

The top was synthesized with ``atu_partition`` as a black box. Both levels are over their cell
limits, and the flops are three times the plan's estimate: 19,218 in the partition against about
6,000, of which about 10,000 inverters follow from DFFHQN having only an inverted output. The
counts go to the RTL owners; the outline below is sized from them all the same.

Partition outline
-----------------

The standard cells take 12,664 um2 after synthesis. Scan replacement adds 0.073 um2 to each flop
(DFFHQNx1 to SDFHx1), 1,401 um2 in all, and the macros take 9,480 um2 in their LEF. At 54%
utilization this needs a core of 43,800 um2, which at 1.4 to 1 gives 247.6 by 176.9 um. The core
is 247.59 by 176.85 um (4,585 sites by 655 rows), and the die adds 0.54 um on every side for the
edge rails: 248.67 by 177.93 um.

Taps, buffers and timing repair come on top of this, so the placed utilization will be higher.
