// ============================================================================
// rdoq_lane.sv : quantize lane, levels and distortions of one coefficient
// ============================================================================
module rdoq_lane
  import rdoq_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   advance,

  // Bank read stage
  input  logic                   beat_valid,
  input  logic                   beat_pair,
  input  logic                   beat_bank,
  input  logic [3:0][15:0]       bank_coefficient,

  // Operands, each valid beside the stage that uses it
  input  logic [15:0]            scale,
  input  logic [1:0]             size,
  input  logic [15:0]            dequant,
  input  logic [5:0]             dequant_shift,

  // Lane result register
  output logic [RESULT_BITS-1:0] result
);

  localparam int STAGES = 10;

  // Folded squarer
  // Each cross product of two bits is formed once at double weight, which
  // halves the array of a general multiplier.
  function automatic logic [29:0] square(logic [14:0] value);
    logic [29:0] sum;
    logic [29:0] row;
    sum = '0;
    for (int i = 0; i < 15; i++) begin
      row         = '0;
      row[2 * i]  = value[i];
      for (int j = i + 1; j < 15; j++) begin
        row[i + j + 1] = value[i] & value[j];
      end
      sum = sum + row;
    end
    return sum;
  endfunction

  // ==========================================================================
  // Stage valids and clock gates
  // ==========================================================================

  logic [STAGES-2:0] valid;
  logic [STAGES-1:0] stage_clk;
  logic [STAGES-1:0] stage_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-3:0], beat_valid};
    end
  end

  assign stage_enable = {STAGES{advance}} & {valid, beat_valid};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    rdoq_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[s]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // At eight lanes the lower four lanes read bank 0 of the pair and the
  // upper four read bank 1. At four lanes the beat names the bank.
  logic        bank;
  logic [15:0] coefficient;

  assign bank = LANES == 8 ? INDEX >= 4 : beat_bank;

  always_ff @(posedge stage_clk[0]) begin
    coefficient <= bank_coefficient[{beat_pair, bank}];
  end

  // ==========================================================================
  // Rounded level
  // ==========================================================================

  // Magnitude
  logic        sign_1;
  logic [16:0] magnitude_1;

  always_ff @(posedge stage_clk[1]) begin
    sign_1      <= coefficient[15];
    magnitude_1 <= coefficient[15] ? 17'd0 - {1'b1, coefficient} : {1'b0, coefficient};
  end

  // Scale product, two halves
  logic        sign_2;
  logic [16:0] magnitude_2;
  logic [24:0] product_low_2;
  logic [24:0] product_high_2;

  always_ff @(posedge stage_clk[2]) begin
    sign_2         <= sign_1;
    magnitude_2    <= magnitude_1;
    product_low_2  <= magnitude_1 * scale[7:0];
    product_high_2 <= magnitude_1 * scale[15:8];
  end

  // Round, shift by 20 - size and clip to 2047
  logic [32:0] level_sum;
  logic [32:0] level_shifted;
  logic        sign_3;
  logic [16:0] magnitude_3;
  logic [10:0] level_3;

  assign level_sum     = {product_high_2, 8'd0} + 33'(product_low_2) + (33'd1 << (5'd19 - 5'(size)));
  assign level_shifted = level_sum >> (5'd20 - 5'(size));

  always_ff @(posedge stage_clk[3]) begin
    sign_3      <= sign_2;
    magnitude_3 <= magnitude_2;
    level_3     <= |level_shifted[32:11] ? 11'd2047 : level_shifted[10:0];
  end

  // ==========================================================================
  // Reconstruction
  // ==========================================================================

  // Dequant product, two halves
  logic        sign_4;
  logic [16:0] magnitude_4;
  logic [10:0] level_4;
  logic [15:0] dequant_4;
  logic [5:0]  dequant_shift_4;
  logic [18:0] recon_low_4;
  logic [18:0] recon_high_4;

  always_ff @(posedge stage_clk[4]) begin
    sign_4          <= sign_3;
    magnitude_4     <= magnitude_3;
    level_4         <= level_3;
    dequant_4       <= dequant;
    dequant_shift_4 <= dequant_shift;
    recon_low_4     <= level_3 * dequant[7:0];
    recon_high_4    <= level_3 * dequant[15:8];
  end

  // Rounded product
  // The product is below 2^27, so an inverse shift of 28 or more gives a
  // reconstruction of 0 and the sums fit in 28 bits.
  logic [27:0] recon_product;
  logic [27:0] recon_round;
  logic        sign_5;
  logic [16:0] magnitude_5;
  logic [10:0] level_5;
  logic [15:0] dequant_5;
  logic [4:0]  recon_shift_5;
  logic        recon_zero_5;
  logic        level_zero_5;
  logic [27:0] recon_rounded_5;

  assign recon_product = {1'b0, recon_high_4, 8'd0} + 28'(recon_low_4);
  assign recon_round   = dequant_shift_4 == 6'd0 ? 28'd0 : 28'd1 << (dequant_shift_4[4:0] - 5'd1);

  always_ff @(posedge stage_clk[5]) begin
    sign_5          <= sign_4;
    magnitude_5     <= magnitude_4;
    level_5         <= level_4;
    dequant_5       <= dequant_4;
    recon_shift_5   <= dequant_shift_4[4:0];
    recon_zero_5    <= dequant_shift_4 >= 6'd28;
    level_zero_5    <= level_4 == 11'd0;
    recon_rounded_5 <= recon_product + recon_round;
  end

  // Rounded sums of both candidates
  logic        sign_6;
  logic [16:0] magnitude_6;
  logic [10:0] level_6;
  logic [4:0]  recon_shift_6;
  logic        recon_zero_6;
  logic        level_zero_6;
  logic [27:0] recon_sum0_6;
  logic [27:0] recon_sum1_6;

  always_ff @(posedge stage_clk[6]) begin
    sign_6        <= sign_5;
    magnitude_6   <= magnitude_5;
    level_6       <= level_5;
    recon_shift_6 <= recon_shift_5;
    recon_zero_6  <= recon_zero_5;
    level_zero_6  <= level_zero_5;
    recon_sum0_6  <= recon_rounded_5;
    recon_sum1_6  <= recon_rounded_5 - 28'(dequant_5);
  end

  // ==========================================================================
  // Errors and distortions
  // ==========================================================================

  // Reconstructions
  // A reconstruction above 65535 is held at 65535, which still gives an
  // error of at least 32767 and so the same clipped value.
  logic [27:0] recon0_full;
  logic [27:0] recon1_full;
  logic        sign_7;
  logic [16:0] magnitude_7;
  logic [10:0] level_7;
  logic [16:0] recon0_7;
  logic [16:0] recon1_7;

  assign recon0_full = recon_zero_6 ? 28'd0 : recon_sum0_6 >> recon_shift_6;
  assign recon1_full = recon_zero_6 || level_zero_6 ? 28'd0 : recon_sum1_6 >> recon_shift_6;

  always_ff @(posedge stage_clk[7]) begin
    sign_7      <= sign_6;
    magnitude_7 <= magnitude_6;
    level_7     <= level_6;
    recon0_7    <= |recon0_full[27:16] ? 17'hFFFF : {1'b0, recon0_full[15:0]};
    recon1_7    <= |recon1_full[27:16] ? 17'hFFFF : {1'b0, recon1_full[15:0]};
  end

  // Errors, clipped to 32767
  logic [16:0] error0_full;
  logic [16:0] error1_full;
  logic        sign_8;
  logic [10:0] level_8;
  logic [14:0] error0_8;
  logic [14:0] error1_8;
  logic [14:0] error_zero_8;

  assign error0_full = magnitude_7 >= recon0_7 ? magnitude_7 - recon0_7 : recon0_7 - magnitude_7;
  assign error1_full = magnitude_7 >= recon1_7 ? magnitude_7 - recon1_7 : recon1_7 - magnitude_7;

  always_ff @(posedge stage_clk[8]) begin
    sign_8       <= sign_7;
    level_8      <= level_7;
    error0_8     <= error0_full > 17'd32767 ? 15'd32767 : error0_full[14:0];
    error1_8     <= error1_full > 17'd32767 ? 15'd32767 : error1_full[14:0];
    error_zero_8 <= magnitude_7 > 17'd32767 ? 15'd32767 : magnitude_7[14:0];
  end

  // Squared errors and the lane result register
  logic [29:0] square0;
  logic [29:0] square1;
  logic [29:0] square_zero;

  assign square0     = square(error0_8);
  assign square1     = square(error1_8);
  assign square_zero = square(error_zero_8);

  always_ff @(posedge stage_clk[9]) begin
    result <= {sign_8, level_8, square0[29:6], square1[29:6], square_zero[29:6]};
  end

endmodule
