// ---------------------------------------------------------------------
// jpm_mbist_ctrl.sv    bank BIST start and buffer March C-
// ---------------------------------------------------------------------

module jpm_mbist_ctrl (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  output logic        clock_enable,

  // Command
  input  logic        start,

  // Bank engines
  output logic        bank_start,
  input  logic [3:0]  bank_done,
  input  logic [15:0] bank_fail,

  // Buffer port A BIST
  output logic        a_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [8:0]  a_bist_addr,
  output logic [31:0] a_bist_din,
  output logic        a_bist_clock_enable,
  input  logic [31:0] buffer0_a_dout,
  input  logic [31:0] buffer1_a_dout,

  // Buffer port B BIST
  output logic        b_bist_en,
  output logic        b_bist_men,
  output logic [8:0]  b_bist_addr,
  output logic        b_bist_clock_enable,
  input  logic [31:0] buffer0_b_dout,
  input  logic [31:0] buffer1_b_dout,

  // Status, held while active is low
  output logic        active,
  output logic [17:0] fail
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_A_ENTER,
    STATE_A_MARCH,
    STATE_A_EXIT,
    STATE_B_ENTER,
    STATE_B_READ,
    STATE_B_EXIT,
    STATE_BANKS
  } state_t;

  localparam logic [8:0] ADDR_LAST = 9'd511;

  state_t     state;
  logic [2:0] element;
  logic       operation;
  logic [8:0] address;
  logic       settle;

  // ===================================================================
  // March C- on port A
  // ===================================================================

  // Element 0 writes 0 upward, 1 and 2 read-then-write upward, 3 and 4
  // read-then-write downward, 5 reads 0. The read pass through port B
  // follows.
  logic single_operation;
  logic descending;
  logic address_done;
  logic element_done;
  logic write_now;
  logic read_now;
  logic read_expect;
  logic write_data;

  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign address_done     = single_operation | operation;
  assign element_done     = address_done & (descending ? (address == 9'd0) : (address == ADDR_LAST));

  assign write_now   = (element == 3'd0) | (~single_operation & operation);
  assign read_now    = ~write_now;
  assign read_expect = (element == 3'd2) | (element == 3'd4);
  assign write_data  = (element == 3'd1) | (element == 3'd3);

  // ===================================================================
  // Sequence
  // ===================================================================

  logic [3:0]  bank_done_q;
  logic [15:0] bank_fail_q;
  logic [1:0]  buffer_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_done_q <= '0;
      bank_fail_q <= '0;
    end else begin
      bank_done_q <= bank_done;
      bank_fail_q <= bank_fail;
    end
  end

  // Each BIST enable changes with the port idle and its clock gated for
  // one edge before and one edge after the change, so every enter and
  // exit state lasts two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      element    <= '0;
      operation  <= 1'b0;
      address    <= '0;
      settle     <= 1'b0;
      active     <= 1'b0;
      bank_start <= 1'b0;
      fail       <= '0;
    end else begin
      bank_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state      <= STATE_A_ENTER;
            active     <= 1'b1;
            bank_start <= 1'b1;
            element    <= '0;
            operation  <= 1'b0;
            address    <= '0;
            settle     <= 1'b0;
          end
        end

        STATE_A_ENTER: begin
          settle <= ~settle;
          if (settle) begin
            state <= STATE_A_MARCH;
          end
        end

        STATE_A_MARCH: begin
          operation <= ~address_done & ~operation;
          if (element_done) begin
            if (element == 3'd5) begin
              state <= STATE_A_EXIT;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? ADDR_LAST : 9'd0;
            end
          end else if (address_done) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end

        STATE_A_EXIT: begin
          settle <= ~settle;
          if (settle) begin
            state <= STATE_B_ENTER;
          end
        end

        STATE_B_ENTER: begin
          settle <= ~settle;
          address <= '0;
          if (settle) begin
            state <= STATE_B_READ;
          end
        end

        STATE_B_READ: begin
          address <= address + 9'd1;
          if (address == ADDR_LAST) begin
            state <= STATE_B_EXIT;
          end
        end

        STATE_B_EXIT: begin
          settle <= ~settle;
          if (settle) begin
            state <= STATE_BANKS;
          end
        end

        default: begin
          if (&bank_done_q) begin
            state  <= STATE_IDLE;
            active <= 1'b0;
            fail   <= {buffer_fail, bank_fail_q};
          end
        end
      endcase
    end
  end

  assign clock_enable = start | (state != STATE_IDLE);

  // ===================================================================
  // Macro pins
  // ===================================================================

  logic a_request;
  logic b_request;

  assign a_request = (state == STATE_A_ENTER) | (state == STATE_A_MARCH);
  assign b_request = (state == STATE_B_ENTER) | (state == STATE_B_READ);

  // The enable pins run on the ungated root, one edge behind the request,
  // so that they follow a reset even while this branch is gated off.
  always_ff @(posedge root_clk) begin
    a_bist_en <= a_request;
    b_bist_en <= b_request;
  end

  assign a_bist_men  = (state == STATE_A_MARCH);
  assign a_bist_wen  = a_bist_men & write_now;
  assign a_bist_ren  = a_bist_men & read_now;
  assign a_bist_addr = address;
  assign a_bist_din  = {32{write_data}};

  assign b_bist_men  = (state == STATE_B_READ);
  assign b_bist_addr = address;

  assign a_bist_clock_enable = a_bist_men;
  assign b_bist_clock_enable = b_bist_men;

  // ===================================================================
  // Compare
  // ===================================================================

  // Read data is registered at the macro in the cycle after the read and
  // compared one cycle later. Each port has its own capture register, so
  // that nothing but wire lies between the macro's read data and its
  // register in the cycle of the SRAM's clock-to-output.
  logic        check_port_a;
  logic        check_port_b;
  logic        check_expect;
  logic        compare_port_a;
  logic        compare_port_b;
  logic        compare_expect;
  logic [31:0] buffer0_word;
  logic [31:0] buffer1_word;
  logic [31:0] buffer0_b_word;
  logic [31:0] buffer1_b_word;
  logic [31:0] compare_word0;
  logic [31:0] compare_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_port_a   <= 1'b0;
      check_port_b   <= 1'b0;
      check_expect   <= 1'b0;
      compare_port_a <= 1'b0;
      compare_port_b <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      check_port_a   <= a_bist_men & read_now;
      check_port_b   <= b_bist_men;
      check_expect   <= a_bist_men & read_expect;
      compare_port_a <= check_port_a;
      compare_port_b <= check_port_b;
      compare_expect <= check_expect;
    end
  end

  always_ff @(posedge clk) begin
    if (check_port_a) begin
      buffer0_word <= buffer0_a_dout;
      buffer1_word <= buffer1_a_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (check_port_b) begin
      buffer0_b_word <= buffer0_b_dout;
      buffer1_b_word <= buffer1_b_dout;
    end
  end

  assign compare_word0 = compare_port_b ? buffer0_b_word : buffer0_word;
  assign compare_word1 = compare_port_b ? buffer1_b_word : buffer1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_fail <= '0;
    end else if ((state == STATE_IDLE) & start) begin
      buffer_fail <= '0;
    end else if (compare_port_a | compare_port_b) begin
      buffer_fail[0] <= buffer_fail[0] | (compare_word0 != {32{compare_expect}});
      buffer_fail[1] <= buffer_fail[1] | (compare_word1 != {32{compare_expect}});
    end
  end

  // ===================================================================
  // Assertions
  // ===================================================================

  // A random start leaves the state undefined until the first reset,
  // so the checks wait for one. The flag follows the reset level, since
  // a gated clock can be closed while the reset is asserted.
  logic reset_seen = 1'b0;

  always_latch begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !start || (state == STATE_IDLE));

endmodule
