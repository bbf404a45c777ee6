// Weighted round-robin choice of the source for one credit.
module ecs_source_rr_pick (
  input  logic [31:0]      word,        // demand bitmap
  input  logic [31:0]      above,       // bitmap bits above the pointer
  input  logic [4:0]       pointer,
  input  logic [3:0]       remaining,
  input  logic             keep,        // pointer bit set and remaining weight not zero
  input  logic [31:0][3:0] weight,
  output logic [4:0]       source,
  output logic [3:0]       remaining_next,
  output logic             others
);

  logic [4:0] above_first;
  logic [4:0] word_first;
  logic [4:0] move;

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    first_of_eight[2] = bits[3:0] == '0;
    first_of_eight[1] = first_of_eight[2] ? bits[5:4] == '0 : bits[1:0] == '0;
    case ({first_of_eight[2], first_of_eight[1]})
      2'b00:   first_of_eight[0] = !bits[0];
      2'b01:   first_of_eight[0] = !bits[2];
      2'b10:   first_of_eight[0] = !bits[4];
      default: first_of_eight[0] = !bits[6];
    endcase
  endfunction

  function automatic logic [4:0] first_set(input logic [31:0] bits);
    logic [3:0]      group_any;
    logic [3:0][2:0] group_first;
    logic [1:0]      group;
    for (int g = 0; g < 4; g++) begin
      group_any[g]   = bits[8*g +: 8] != '0;
      group_first[g] = first_of_eight(bits[8*g +: 8]);
    end
    group[1] = group_any[1:0] == '0;
    group[0] = group[1] ? !group_any[2] : !group_any[0];
    first_set = {group, group_first[group]};
  endfunction

  // CHOICE
  always_comb begin
    above_first    = first_set(above);
    word_first     = first_set(word);
    move           = above != '0 ? above_first : word_first;
    source         = keep ? pointer : move;
    remaining_next = keep ? remaining - 4'd1 : weight[move];
  end

  // OTHER DEMAND
  // The chosen source is always a set bit, so others means two or more set bits.
  always_comb begin
    logic [31:0] any;
    logic [31:0] many;
    any  = word;
    many = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many[i] = many[2*i] || many[2*i+1] || (any[2*i] && any[2*i+1]);
        any[i]  = any[2*i] || any[2*i+1];
      end
    end
    others = many[0];
  end

endmodule
