// Forney error values at the Chien roots, buffered and sent once the codeword is known correctable.
module mrtx_rs_forney (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       gated_clk,
  input  logic       dec_abort,
  input  logic       position_root,
  input  logic       position_last,
  input  logic [6:0] position_index,
  input  logic [7:0] position_odd,
  input  logic [7:0] position_omega,
  input  logic [3:0] position_degree,
  input  logic       position_fail,
  output logic       forney_busy,
  output logic       dec_fix_valid,
  output logic [6:0] dec_fix_index,
  output logic [7:0] dec_fix_value,
  output logic       dec_done_valid,
  output logic [1:0] dec_done_status
);

  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  logic [7:0] odd_inverse;
  logic       stage_root;
  logic       stage_last;
  logic [6:0] stage_index;
  logic [7:0] stage_inverse;
  logic [7:0] stage_omega;
  logic [7:0] error_value;

  logic [1:0][7:0][6:0] fix_index;    // two banks of eight fixes
  logic [1:0][7:0][7:0] fix_value;
  logic       write_bank;
  logic [3:0] write_count;
  logic [3:0] root_total;
  logic [1:0] closing_status;

  logic       emit_active;
  logic       emit_bank;
  logic [3:0] emit_pointer;
  logic [3:0] emit_total;
  logic [1:0] emit_status;

  assign forney_busy = position_root | stage_root | stage_last | emit_active;

  // INVERSE STAGE
  mrtx_gf_inverse u_inverse (
    .value   (position_odd),
    .inverse (odd_inverse)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_root <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_root <= position_root & ~dec_abort;
      stage_last <= position_last & ~dec_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_index <= position_index;
    stage_inverse <= odd_inverse;
    stage_omega <= position_omega;
  end

  // VALUE STAGE
  mrtx_gf_multiplier u_value (
    .a       (stage_inverse),
    .b       (stage_omega),
    .product (error_value)
  );

  // A locator of degree up to 8 has at most 8 roots, so the bank never overflows;
  // the guard only keeps a faulty count from wrapping into entry 0.
  always_ff @(posedge gated_clk) begin
    if (stage_root & ~write_count[3]) begin
      fix_index[write_bank][write_count[2:0]] <= stage_index;
      fix_value[write_bank][write_count[2:0]] <= error_value;
    end
  end

  // CODEWORD CLOSE
  // The position_* codeword fields hold for at least 64 cycles after the last position, which
  // covers the two stages here.
  assign root_total = write_count + {3'd0, stage_root};

  always_comb begin
    if (position_fail) begin
      closing_status = STATUS_UNCORRECTABLE;
    end else if (position_degree == 4'd0) begin
      closing_status = STATUS_CLEAN;
    end else if (root_total == position_degree) begin
      closing_status = STATUS_CORRECTED;
    end else begin
      closing_status = STATUS_UNCORRECTABLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_count <= '0;
    end else if (dec_abort) begin
      write_count <= '0;
    end else if (stage_last) begin
      write_bank <= ~write_bank;
      write_count <= '0;
    end else if (stage_root) begin
      write_count <= write_count + 4'd1;
    end
  end

  // EMISSION
  // Fixes of one codeword go out while the next fills the other bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_bank <= 1'b0;
      emit_pointer <= '0;
      emit_total <= '0;
      emit_status <= STATUS_CLEAN;
      dec_fix_valid <= 1'b0;
      dec_done_valid <= 1'b0;
    end else begin
      dec_fix_valid <= 1'b0;
      dec_done_valid <= 1'b0;
      if (dec_abort) begin
        emit_active <= 1'b0;
      end else if (stage_last) begin
        emit_active <= 1'b1;
        emit_bank <= write_bank;
        emit_pointer <= '0;
        emit_total <= (closing_status == STATUS_CORRECTED) ? root_total : 4'd0;
        emit_status <= closing_status;
      end else if (emit_active) begin
        if (emit_pointer != emit_total) begin
          dec_fix_valid <= 1'b1;
          emit_pointer <= emit_pointer + 4'd1;
        end else begin
          dec_done_valid <= 1'b1;
          emit_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit_active) begin
      dec_fix_index <= fix_index[emit_bank][emit_pointer[2:0]];
      dec_fix_value <= fix_value[emit_bank][emit_pointer[2:0]];
      dec_done_status <= emit_status;
    end
  end

endmodule
