// Bilinear filter

module twu_filter #(
  parameter int PLACES = 7
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // collector read port
  input  logic             col_valid,
  input  logic [3:0][31:0] col_texels,
  input  logic [7:0]       col_fu,
  input  logic [7:0]       col_fv,
  input  logic             col_first,
  input  logic             col_line_last,
  input  logic             col_pass_last,
  output logic             filt_credit,

  // filtered pixel to the output stage
  output logic             filt_valid,
  output logic [31:0]      filt_data,
  output logic             filt_first,
  output logic             filt_line_last,
  output logic             filt_pass_last,
  input  logic             out_release
);

  localparam int CREDIT_BITS = $clog2(PLACES + 1);

  logic                   in_valid;
  logic [3:0][31:0]       in_texels;
  logic [7:0]             in_fu;
  logic [7:0]             in_fu_inverted;
  logic [7:0]             in_fv;
  logic [2:0]             in_markers;

  logic                   row_valid;
  logic [3:0][1:0][11:0]  row_top;
  logic [3:0][1:0][11:0]  row_bottom;
  logic [7:0]             row_fv;
  logic [7:0]             row_fv_inverted;
  logic [2:0]             row_markers;

  logic                   blend_valid;
  logic [3:0][3:0][15:0]  blend_part;
  logic [2:0]             blend_markers;

  logic [3:0][1:0][11:0]  top_next;
  logic [3:0][1:0][11:0]  bottom_next;
  logic [3:0][3:0][15:0]  part_next;
  logic [3:0][23:0]       pixel_sum;
  logic [3:0][7:0]        channel_next;
  logic [7:0]             fu_bottom;

  logic [3:0]             stage_clk;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  logic                   read_before;
  logic [3:0][31:0]       texels_before;

  // gate each stage on the valid bit ahead of it
  twu_icg u_input_icg (
    .clk     (clk),
    .en      (col_valid || rst),
    .test_en (scan_en),
    .gclk    (stage_clk[0])
  );

  twu_icg u_row_icg (
    .clk     (clk),
    .en      (in_valid || rst),
    .test_en (scan_en),
    .gclk    (stage_clk[1])
  );

  twu_icg u_blend_icg (
    .clk     (clk),
    .en      (row_valid || rst),
    .test_en (scan_en),
    .gclk    (stage_clk[2])
  );

  twu_icg u_pixel_icg (
    .clk     (clk),
    .en      (blend_valid || rst),
    .test_en (scan_en),
    .gclk    (stage_clk[3])
  );

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid    <= 1'b0;
      row_valid   <= 1'b0;
      blend_valid <= 1'b0;
      filt_valid  <= 1'b0;
    end else begin
      in_valid    <= col_valid;
      row_valid   <= in_valid;
      blend_valid <= row_valid;
      filt_valid  <= blend_valid;
    end
  end

  // Keep an inverted copy of fu for the bottom row, and one of fv in the row
  // stage for the second u half, so that each copy drives half of the selects
  // of its fraction. Synthesis would merge a plain copy.
  always_ff @(posedge stage_clk[0]) begin
    in_texels      <= col_texels;
    in_fu          <= col_fu;
    in_fu_inverted <= ~col_fu;
    in_fv          <= col_fv;
    in_markers     <= {col_pass_last, col_line_last, col_first};
  end

  assign fu_bottom = ~in_fu_inverted;

  // Blend along u as t0 + sum of (fu[i] ? t1 : t0) << i, which equals
  // t0 * 256 + (t1 - t0) * fu and needs no subtraction. Half 0 sums t0 and the
  // terms of fu[3:0], and half 1 the terms of fu[7:4] at a weight of 16, so no
  // adder tree of the row stage has more than five operands.
  for (genvar c = 0; c < 4; c++) begin : g_row
    logic [7:0] texel0, texel1, texel2, texel3;

    assign texel0 = in_texels[0][8*c +: 8];
    assign texel1 = in_texels[1][8*c +: 8];
    assign texel2 = in_texels[2][8*c +: 8];
    assign texel3 = in_texels[3][8*c +: 8];

    always_comb begin
      top_next[c][0]    = 12'(texel0);
      top_next[c][1]    = '0;
      bottom_next[c][0] = 12'(texel2);
      bottom_next[c][1] = '0;
      for (int i = 0; i < 4; i++) begin
        top_next[c][0]    = top_next[c][0] + (12'(in_fu[i] ? texel1 : texel0) << i);
        top_next[c][1]    = top_next[c][1] + (12'(in_fu[i+4] ? texel1 : texel0) << i);
        bottom_next[c][0] = bottom_next[c][0] + (12'(fu_bottom[i] ? texel3 : texel2) << i);
        bottom_next[c][1] = bottom_next[c][1] + (12'(fu_bottom[i+4] ? texel3 : texel2) << i);
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    row_top         <= top_next;
    row_bottom      <= bottom_next;
    row_fv          <= in_fv;
    row_fv_inverted <= ~in_fv;
    row_markers     <= in_markers;
  end

  // Blend each half of the rows along v the same way, top * 256 +
  // (bottom - top) * fv, split again over fv[3:0] and fv[7:4]. Part 2h + k
  // holds u half h and v half k and has a weight of 16^(h + k). The parts are
  // added only in the last stage, which has the slack for it.
  for (genvar c = 0; c < 4; c++) begin : g_blend
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [7:0] fv_bits;

      if (h == 0) begin : g_direct
        assign fv_bits = row_fv;
      end else begin : g_inverted
        assign fv_bits = ~row_fv_inverted;
      end

      always_comb begin
        part_next[c][2*h]   = 16'(row_top[c][h]);
        part_next[c][2*h+1] = '0;
        for (int i = 0; i < 4; i++) begin
          part_next[c][2*h]   = part_next[c][2*h] + (16'(fv_bits[i] ? row_bottom[c][h] : row_top[c][h]) << i);
          part_next[c][2*h+1] = part_next[c][2*h+1] + (16'(fv_bits[i+4] ? row_bottom[c][h] : row_top[c][h]) << i);
        end
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    blend_part    <= part_next;
    blend_markers <= row_markers;
  end

  // add the parts and the rounding constant, take the top byte
  for (genvar c = 0; c < 4; c++) begin : g_round
    assign pixel_sum[c]    = 24'(blend_part[c][0]) + (24'(blend_part[c][1]) << 4) + (24'(blend_part[c][2]) << 4)
                           + (24'(blend_part[c][3]) << 8) + 24'd32768;
    assign channel_next[c] = pixel_sum[c][23:16];
  end

  always_ff @(posedge stage_clk[3]) begin
    filt_data      <= channel_next;
    filt_pass_last <= blend_markers[2];
    filt_line_last <= blend_markers[1];
    filt_first     <= blend_markers[0];
  end

  // Count the free places of the output stage. A place is taken at the
  // collector read and given back one cycle after its pixel leaves, so a
  // stall at pix_tready reaches the collector only through this flop.
  assign credits_next = credits - CREDIT_BITS'(col_valid) + CREDIT_BITS'(out_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits     <= CREDIT_BITS'(PLACES);
      filt_credit <= 1'b0;
    end else begin
      credits     <= credits_next;
      filt_credit <= credits_next != '0;
    end
  end

  // keep the last read for the checks
  always_ff @(posedge clk) begin
    read_before   <= !rst && col_valid;
    texels_before <= col_texels;
  end

  // check the read timing and the credits
  always @(posedge clk) begin
    if (!rst) begin
      assert (!read_before || (in_valid && in_texels == texels_before))
        else $error("twu_filter: collector read did not load the input register in one cycle");
      assert (!col_valid || filt_credit)
        else $error("twu_filter: collector read without a credit");
    end
  end

endmodule
