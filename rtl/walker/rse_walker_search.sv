// Successor search over a node's upper half. The first stage compares the
// sorted bytes of a Node4 or Node16 with the start byte, and for a bitmap
// node picks the first 16-bit group with a bit at or above the start: the
// start group itself, or else the first nonempty group above it. The set bits
// of each group are counted while the line is registered, because they do
// not depend on the start, so the first stage only counts the start group's
// bits below the start. The second stage picks the bit inside the chosen
// group and adds the counts up to the rank. Inputs are registered here, so
// results come two cycles later.
module rse_walker_search
  import rse_pkg::*;
(
  input  logic clk,
  input  logic [HALF_BITS-1:0] node_keys,
  input  logic [7:0] start,
  input  logic [4:0] key_count,
  input  logic [1:0] node_type,
  output logic found,
  output logic [7:0] child_byte,
  output logic [7:0] slot,
  output logic [VALUE_BITS-1:0] leaf_value
);

  function automatic logic [4:0] popcount16(input logic [15:0] word);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) pairs[i] = {1'b0, word[2 * i]} + {1'b0, word[2 * i + 1]};
    for (int i = 0; i < 4; i++) quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    for (int i = 0; i < 2; i++) octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // stage A registers
  logic [HALF_BITS-1:0] keys_q;
  logic [7:0] start_q;
  logic [4:0] count_q;
  logic [1:0] type_q;
  logic [4:0] group_total_q [16];
  logic [15:0] group_nonempty_q;

  always_ff @(posedge clk) begin
    keys_q <= node_keys;
    start_q <= start;
    count_q <= key_count;
    type_q <= node_type;
    for (int g = 0; g < 16; g++) begin
      group_total_q[g] <= popcount16(node_keys[16 * g +: 16]);
      group_nonempty_q[g] <= |node_keys[16 * g +: 16];
    end
  end

  // A leaf's value lies where a Node4 keeps its key bytes, so the pipeline
  // takes it from here a cycle after the line.
  assign leaf_value = keys_q[VALUE_BITS-1:0];

  // sorted bytes
  logic [15:0] at_or_above;
  logic [15:0] sorted_onehot;
  logic [3:0] sorted_index;
  logic sorted_found;
  logic [7:0] sorted_byte;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      at_or_above[j] = (keys_q[8 * j +: 8] >= start_q) && (5'(j) < count_q);
    end
  end

  rse_walker_first_one #(.WIDTH(16)) u_sorted (
    .bits(at_or_above),
    .onehot(sorted_onehot),
    .index(sorted_index),
    .any(sorted_found)
  );

  always_comb begin
    sorted_byte = '0;
    for (int j = 0; j < 16; j++) begin
      if (sorted_onehot[j]) sorted_byte = sorted_byte | keys_q[8 * j +: 8];
    end
  end

  // bitmap groups
  logic [15:0] start_group;
  logic [15:0] start_bit;
  logic [15:0] group_above;
  logic [15:0] bit_above;
  logic [15:0] start_keep;
  logic [15:0] start_word;
  logic [15:0] start_bits;
  logic start_hit;
  logic [4:0] start_count;
  logic [15:0] next_onehot;
  logic [3:0] next_index;
  logic next_found;
  logic [15:0] next_bits;
  logic [15:0] chosen_bits;
  logic [3:0] group_index;
  logic group_found;
  logic [4:0] group_count [16];

  assign start_group = 16'(1) << start_q[7:4];
  assign start_bit = 16'(1) << start_q[3:0];

  rse_walker_prefix16 u_group_prefix (
    .bits(start_group),
    .below(group_above)
  );

  rse_walker_prefix16 u_bit_prefix (
    .bits(start_bit),
    .below(bit_above)
  );

  assign start_keep = bit_above | start_bit;
  assign start_word = keys_q[16 * start_q[7:4] +: 16];
  assign start_bits = start_word & start_keep;
  assign start_hit = |start_bits;
  assign start_count = popcount16(start_word & ~start_keep);

  rse_walker_first_one #(.WIDTH(16)) u_next_group (
    .bits(group_nonempty_q & group_above),
    .onehot(next_onehot),
    .index(next_index),
    .any(next_found)
  );

  always_comb begin
    next_bits = '0;
    for (int g = 0; g < 16; g++) begin
      if (next_onehot[g]) next_bits = next_bits | keys_q[16 * g +: 16];
    end
  end

  assign chosen_bits = start_hit ? start_bits : next_bits;
  assign group_index = start_hit ? start_q[7:4] : next_index;
  assign group_found = start_hit || next_found;

  // Groups under the start group count whole, the start group up to the start.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      if (start_group[g]) begin
        group_count[g] = start_count;
      end else if (group_above[g]) begin
        group_count[g] = '0;
      end else begin
        group_count[g] = group_total_q[g];
      end
    end
  end

  // stage B registers
  logic [1:0] type_b;
  logic sorted_found_b;
  logic [7:0] sorted_byte_b;
  logic [3:0] sorted_index_b;
  logic group_found_b;
  logic [3:0] group_index_b;
  logic [15:0] chosen_bits_b;
  logic [4:0] group_count_b [16];

  always_ff @(posedge clk) begin
    type_b <= type_q;
    sorted_found_b <= sorted_found;
    sorted_byte_b <= sorted_byte;
    sorted_index_b <= sorted_index;
    group_found_b <= group_found;
    group_index_b <= group_index;
    chosen_bits_b <= chosen_bits;
    group_count_b <= group_count;
  end

  // bit inside the group and rank
  logic [15:0] bit_onehot;
  logic [3:0] bit_index;
  logic bit_found;
  logic [5:0] sum_pairs [8];
  logic [6:0] sum_quads [4];
  logic [7:0] sum_octets [2];
  logic [7:0] rank;
  logic [7:0] bitmap_byte;

  rse_walker_first_one #(.WIDTH(16)) u_bit (
    .bits(chosen_bits_b),
    .onehot(bit_onehot),
    .index(bit_index),
    .any(bit_found)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) sum_pairs[i] = {1'b0, group_count_b[2 * i]} + {1'b0, group_count_b[2 * i + 1]};
    for (int i = 0; i < 4; i++) sum_quads[i] = {1'b0, sum_pairs[2 * i]} + {1'b0, sum_pairs[2 * i + 1]};
    for (int i = 0; i < 2; i++) sum_octets[i] = {1'b0, sum_quads[2 * i]} + {1'b0, sum_quads[2 * i + 1]};
    rank = sum_octets[0] + sum_octets[1];
  end

  assign bitmap_byte = {group_index_b, bit_index};

  always_comb begin
    if (type_b[1]) begin
      found = group_found_b;
      child_byte = bitmap_byte;
      slot = (type_b == TYPE_NODE48[1:0]) ? rank : bitmap_byte;
    end else begin
      found = sorted_found_b;
      child_byte = sorted_byte_b;
      slot = {4'b0, sorted_index_b};
    end
  end

endmodule
