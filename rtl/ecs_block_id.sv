// Block identification value, one tie cell a bit so that metal can change it.
module ecs_block_id #(
  parameter logic [31:0] VALUE = '0
) (
  output logic [31:0] value
);

  // Each bit is its own kit cell, kept by name through synthesis. A later
  // metal-only change rewires a bit to a tie cell of the other value.
  for (genvar i = 0; i < 32; i++) begin : g_bit
    if (VALUE[i]) begin : g_one
      (* keep *)
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (value[i])
      );
    end else begin : g_zero
      (* keep *)
      TIELOx1_ASAP7_75t_R u_tie (
        .L (value[i])
      );
    end
  end

endmodule
