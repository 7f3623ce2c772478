module atu_collision (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      head_valid,
  input  logic [1:0][1:0] head_partition,
  input  logic [1:0]      head_error,
  input  logic [1:0]      second_valid,
  input  logic [1:0][1:0] second_partition,
  input  logic [1:0]      second_error,
  input  logic [3:0]      credit_available,

  output logic [1:0]      grant_valid,
  output logic [1:0]      grant_second,
  output logic [1:0]      grant_error,
  output logic [1:0][1:0] grant_partition
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // choice of one port among its head and second candidate, given the open partitions
  function automatic logic [4:0] choose (
    input logic       first_present,
    input logic [1:0] first_partition,
    input logic       first_error,
    input logic       next_present,
    input logic [1:0] next_partition,
    input logic       next_error,
    input logic [3:0] open_partition
  );
    logic first_go;
    logic next_go;
    first_go = first_present && (first_error || open_partition[first_partition]);
    next_go = next_present && !first_error
              && (next_error || (next_partition != first_partition && open_partition[next_partition]));
    if (first_go) begin
      choose = {1'b1, 1'b0, first_error, first_partition};
    end else if (next_go) begin
      choose = {1'b1, 1'b1, next_error, next_partition};
    end else begin
      choose = 5'b0;
    end
  endfunction

  logic       priority_q;
  logic       leader;
  logic       follower;
  logic [4:0] leader_choice;
  logic [4:0] follower_choice;
  logic [3:0] taken;
  logic       follower_lost;

  // the port that lost the last contest chooses first
  assign leader = priority_q;
  assign follower = !priority_q;

  assign leader_choice = choose(head_valid[leader], head_partition[leader], head_error[leader],
                                second_valid[leader], second_partition[leader], second_error[leader],
                                credit_available);

  assign taken = (leader_choice[4] && !leader_choice[2]) ? (4'b0001 << leader_choice[1:0]) : 4'b0000;

  assign follower_choice = choose(head_valid[follower], head_partition[follower], head_error[follower],
                                  second_valid[follower], second_partition[follower], second_error[follower],
                                  credit_available & ~taken);

  // two heads on one partition, which covers every pair that hits one sample of one pixel
  assign follower_lost = head_valid[follower] && !head_error[follower]
                         && credit_available[head_partition[follower]] && taken[head_partition[follower]];

  logic [4:0] port0_choice;
  logic [4:0] port1_choice;

  assign port0_choice = priority_q ? follower_choice : leader_choice;
  assign port1_choice = priority_q ? leader_choice : follower_choice;
  assign grant_valid = {port1_choice[4], port0_choice[4]};
  assign grant_second = {port1_choice[3], port0_choice[3]};
  assign grant_error = {port1_choice[2], port0_choice[2]};
  assign grant_partition = {port1_choice[1:0], port0_choice[1:0]};

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      priority_q <= 1'b0;
    end else if (follower_lost) begin
      priority_q <= follower;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n_q)
    !(grant_valid[0] && grant_valid[1] && !grant_error[0] && !grant_error[1]
      && grant_partition[0] == grant_partition[1]));

endmodule
