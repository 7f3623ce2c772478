# The partition is a black box here, but the slang frontend leaves every parameter of its RTL on
# the four instances, and OpenROAD reads no parameters on a cell. The top overrides none of them,
# so they are removed.
set dump [tee -q -s result.string dump t:atu_partition]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:atu_partition
}
