// ---------------------------------------------------------------------
// jpm_bank_bist.sv    March C- engine for the four bank SRAMs
// ---------------------------------------------------------------------

module jpm_bank_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // control
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic         bist_active,

  // output registers of the four SRAMs
  output logic         read_pending,
  input  logic [255:0] read_data,

  // BIST port, shared by the four SRAMs
  output logic         macro_clk,
  output logic         macro_en,
  output logic         macro_men,
  output logic         macro_wen,
  output logic         macro_ren,
  output logic [8:0]   macro_addr,
  output logic         macro_data
);

  // ===================================================================
  // State
  // ===================================================================

  // BIST_EN changes only between two fences. In a fence both clocks of
  // the macro are gated and every enable is low for two cycles.
  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    FENCE_IN   = 3'd1,
    SWITCH_IN  = 3'd2,
    RUN        = 3'd3,
    FENCE_OUT  = 3'd4,
    SWITCH_OUT = 3'd5
  } state_t;

  logic       engine_clk;
  state_t     state;
  logic       fence_second;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       read_expect;
  logic       compare_pending;
  logic       compare_expect;

  logic       running;
  logic       single_op;
  logic       op_read;
  logic       op_data;
  logic       descending;
  logic       address_done;
  logic       run_done;

  // ===================================================================
  // Clock gates
  // ===================================================================

  jpm_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (bist_start | bist_active),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  jpm_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // ===================================================================
  // March C- sequence
  // ===================================================================

  // Elements 0 to 5: up w0, up (r0,w1), up (r1,w0), down (r0,w1),
  // down (r1,w0), up r0
  assign running      = state == RUN;
  assign single_op    = (element == 3'd0) | (element == 3'd5);
  assign op_read      = (element == 3'd5) | ((element != 3'd0) & ~second_op);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign address_done = single_op | second_op;
  assign run_done     = (element == 3'd5) & (&address);

  // Read expects the old background, write stores the new one
  always_comb begin
    if (op_read) begin
      op_data = (element == 3'd2) | (element == 3'd4);
    end else begin
      op_data = (element == 3'd1) | (element == 3'd3);
    end
  end

  // Macro pins
  assign macro_men  = running & ~test_mode;
  assign macro_ren  = running & op_read;
  assign macro_wen  = running & ~op_read;
  assign macro_addr = descending ? ~address : address;
  assign macro_data = op_data;

  assign bist_active = state != IDLE;

  // ===================================================================
  // Sequencer
  // ===================================================================

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      fence_second <= 1'b0;
      macro_en     <= 1'b0;
      element      <= 3'd0;
      address      <= 9'd0;
      second_op    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= FENCE_IN;
          end
        end

        FENCE_IN: begin
          fence_second <= ~fence_second;
          if (fence_second) begin
            state    <= SWITCH_IN;
            macro_en <= 1'b1;
          end
        end

        SWITCH_IN: begin
          fence_second <= ~fence_second;
          if (fence_second) begin
            state     <= RUN;
            element   <= 3'd0;
            address   <= 9'd0;
            second_op <= 1'b0;
          end
        end

        RUN: begin
          if (!address_done) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address   <= address + 9'd1;
            if (&address) begin
              element <= element + 3'd1;
            end
            if (run_done) begin
              state <= FENCE_OUT;
            end
          end
        end

        FENCE_OUT: begin
          fence_second <= ~fence_second;
          if (fence_second) begin
            state    <= SWITCH_OUT;
            macro_en <= 1'b0;
          end
        end

        SWITCH_OUT: begin
          fence_second <= ~fence_second;
          if (fence_second) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ===================================================================
  // Compare
  // ===================================================================

  // A read at edge n is loaded into the output registers at n+1 and
  // compared at n+2. The last compare falls inside FENCE_OUT.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_expect     <= 1'b0;
      compare_pending <= 1'b0;
      compare_expect  <= 1'b0;
    end else begin
      read_pending    <= running & op_read;
      read_expect     <= op_data;
      compare_pending <= read_pending;
      compare_expect  <= read_expect;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 4'd0;
      bist_done <= 1'b0;
    end else if (state == IDLE) begin
      if (bist_start) begin
        bist_fail <= 4'd0;
        bist_done <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (compare_pending && read_data[64*k +: 64] != {64{compare_expect}}) begin
          bist_fail[k] <= 1'b1;
        end
      end
      if (state == SWITCH_OUT && fence_second) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
