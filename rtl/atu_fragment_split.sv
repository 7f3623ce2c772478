module atu_fragment_split (
  input  logic [23:0] pointers,
  input  logic [7:0]  referenced,
  input  logic [7:0]  sample_mask,
  output logic [23:0] new_pointers,
  output logic [7:0]  new_referenced,
  output logic [63:0] owner,
  output logic        changed
);

  logic [2:0] pointer [8];
  logic [7:0] moving;
  logic [2:0] rank [8];
  logic [2:0] free_position [8];
  logic [2:0] free_fragment [8];
  logic [2:0] new_pointer [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pointer[s] = pointers[3*s +: 3];
    end
  end

  // samples that leave their fragment
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic shared;
      shared = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (t != s && pointer[t] == pointer[s] && (t < s || !sample_mask[t])) begin
          shared = 1'b1;
        end
      end
      moving[s] = sample_mask[s] && shared;
    end
  end

  // free fragments in ascending order
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      free_position[f] = '0;
      for (int g = 0; g < f; g++) begin
        free_position[f] = free_position[f] + {2'b00, !referenced[g]};
      end
    end
    for (int j = 0; j < 8; j++) begin
      free_fragment[j] = '0;
      for (int f = 0; f < 8; f++) begin
        if (!referenced[f] && free_position[f] == j[2:0]) begin
          free_fragment[j] = free_fragment[j] | f[2:0];
        end
      end
    end
  end

  // moving samples take free fragments in sample order
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      rank[s] = '0;
      for (int t = 0; t < s; t++) begin
        rank[s] = rank[s] + {2'b00, moving[t]};
      end
      new_pointer[s] = moving[s] ? free_fragment[rank[s]] : pointer[s];
      new_pointers[3*s +: 3] = new_pointer[s];
    end
  end

  always_comb begin
    new_referenced = '0;
    for (int f = 0; f < 8; f++) begin
      for (int s = 0; s < 8; s++) begin
        owner[8*f + s] = sample_mask[s] && new_pointer[s] == f[2:0];
        if (new_pointer[s] == f[2:0]) begin
          new_referenced[f] = 1'b1;
        end
      end
    end
  end

  assign changed = |moving;

endmodule
