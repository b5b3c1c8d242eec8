// ---------------------------------------------------------------------
// jpm_scoreboard_formal.sv    proof harness of the scoreboard check
// ---------------------------------------------------------------------

module jpm_scoreboard_formal #(
  parameter int SB_DEPTH = 96
) (
  input  logic        flush_n,
  input  logic        bank_rst_n,
  input  logic        alloc_valid,
  input  logic [10:0] alloc_index,
  input  logic        close_valid,
  input  logic        close_void,
  input  logic        wb_done,
  input  logic        drain_take,
  input  logic [3:0]  next_req,
  input  logic [35:0] next_addr
);

  localparam int CREDIT_WIDTH = $clog2(SB_DEPTH) + 1;
  localparam int RING         = 2 * SB_DEPTH;

  // ===================================================================
  // Clocks
  // ===================================================================

  // The core clock toggles at every step of the solver, and the table's
  // clock passes the project's clock gate as in the top.
  logic clk;
  logic first;

  jpm_formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  logic scoreboard_clk;
  logic clock_enable;

  jpm_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (1'b0),
    .gated_clk (scoreboard_clk)
  );

  // ===================================================================
  // Bank side
  // ===================================================================

  // Each bank loads its request and address registers from the values
  // it presents, at every edge of the core clock. A bank whose sweep
  // clock is off presents its registers, which this covers.
  logic [8:0] bank_next [4];
  logic [3:0] bank_req;
  logic [8:0] bank_addr [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    assign bank_next[bank] = next_addr[9 * bank +: 9];

    always_ff @(posedge clk or negedge bank_rst_n) begin
      if (!bank_rst_n) begin
        bank_req[bank]  <= 1'b0;
        bank_addr[bank] <= 9'd0;
      end else begin
        bank_req[bank]  <= next_req[bank];
        bank_addr[bank] <= bank_next[bank];
      end
    end

  end

  // ===================================================================
  // Scoreboard
  // ===================================================================

  logic [3:0]              hold;
  logic [CREDIT_WIDTH-1:0] release_gray;
  logic                    drain_ready;
  logic [10:0]             drain_index;
  logic                    drain_void;
  logic                    drain_settled;

  jpm_scoreboard #(
    .SB_DEPTH     (SB_DEPTH),
    .CREDIT_WIDTH (CREDIT_WIDTH)
  ) dut (
    .clk           (scoreboard_clk),
    .rst_n         (flush_n),
    .clock_enable  (clock_enable),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .close_valid   (close_valid),
    .close_void    (close_void),
    .release_gray  (release_gray),
    .sb_req        (next_req),
    .sb_addr       (bank_next),
    .sb_hold       (hold),
    .wb_done       (wb_done),
    .drain_ready   (drain_ready),
    .drain_index   (drain_index),
    .drain_void    (drain_void),
    .drain_settled (drain_settled),
    .drain_take    (drain_take)
  );

  // ===================================================================
  // Table positions
  // ===================================================================

  // Position of a pointer on the ring of twice the depth, and the
  // number of entries from one pointer back to another
  localparam int COUNT_WIDTH = CREDIT_WIDTH + 1;

  typedef logic [COUNT_WIDTH-1:0] count_t;

  function automatic count_t position(logic [CREDIT_WIDTH-1:0] pointer);
    count_t index;
    index = count_t'(pointer[CREDIT_WIDTH-2:0]);
    return pointer[CREDIT_WIDTH-1] ? index + count_t'(SB_DEPTH) : index;
  endfunction

  function automatic logic in_table(logic [CREDIT_WIDTH-1:0] pointer);
    return count_t'(pointer[CREDIT_WIDTH-2:0]) < count_t'(SB_DEPTH);
  endfunction

  function automatic count_t distance(logic [CREDIT_WIDTH-1:0] ahead, logic [CREDIT_WIDTH-1:0] behind);
    count_t from;
    count_t to;
    from = position(behind);
    to   = position(ahead);
    return to >= from ? to - from : to + count_t'(RING) - from;
  endfunction

  logic [CREDIT_WIDTH-1:0] tail;
  logic [CREDIT_WIDTH-1:0] close_pointer;
  logic [CREDIT_WIDTH-1:0] drain_pointer;
  logic [CREDIT_WIDTH-1:0] head;
  count_t                  pending;

  assign tail          = dut.tail;
  assign close_pointer = dut.close_pointer;
  assign drain_pointer = dut.drain_pointer;
  assign head          = dut.head;
  assign pending       = distance(tail, head);

  // ===================================================================
  // Environment
  // ===================================================================

  // Inputs other than the resets come from core clock registers, so
  // they change only at a rising edge. Both resets are asserted at any
  // time and released at any time.
  localparam int INPUT_WIDTH = 1 + 11 + 1 + 1 + 1 + 1 + 4 + 36;

  logic [INPUT_WIDTH-1:0] inputs;
  logic [INPUT_WIDTH-1:0] high_inputs;

  assign inputs = {alloc_valid, alloc_index, close_valid, close_void, wb_done, drain_take, next_req, next_addr};

  always_ff @(negedge clk) begin
    high_inputs <= inputs;
  end

  always_comb begin
    if (!first && !clk) begin
      assume (inputs == high_inputs);
    end
  end

  // Both resets are asserted at the start. A core reset resets the
  // banks and flushes the write-back path at once, and the flush ends
  // after the bank reset.
  always_comb begin
    if (first) begin
      assume (!flush_n && !bank_rst_n);
    end
    assume (bank_rst_n || !flush_n);
  end

  // The ingest allocates only with a free credit, and there is one
  // credit for each entry.
  always_comb begin
    assume (!alloc_valid || pending < count_t'(SB_DEPTH));
  end

  // A record's close follows its allocation on the same channel, or
  // comes with it for a one-beat record.
  always_comb begin
    assume (!close_valid || close_pointer != tail || alloc_valid);
  end

  // The drain and the banks keep the rules that the scoreboard asserts:
  // a record is taken only when closed, a void one only when every
  // record ahead of it is released, and a write is reported only for
  // a good record that has been taken.
  always_comb begin
    assume (!drain_take || drain_ready);
    assume (!(drain_take && drain_void) || drain_settled);
    assume (!(wb_done && drain_take && drain_void));
    assume (!wb_done || (head != drain_pointer && !dut.entry_void[head[CREDIT_WIDTH-2:0]]));
  end

  // ===================================================================
  // Hold against the compare of release 1
  // ===================================================================

  // The bank's registered request and address compared with every live
  // entry of its bank, in the same cycle
  logic [3:0] direct_hold;

  always_comb begin
    direct_hold = '0;
    for (int entry = 0; entry < SB_DEPTH; entry++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (dut.entry_live[entry][bank] && dut.entry_addr[entry] == bank_addr[bank]) begin
          direct_hold[bank] = bank_req[bank];
        end
      end
    end
  end

  always_comb begin
    if (!first) begin
      hold_equals_direct: assert (hold == direct_hold);
    end
  end

  // ===================================================================
  // Invariants
  // ===================================================================

  // Pointers stay in the table and in order: head, drain, close, tail.
  logic any_live;

  always_comb begin
    any_live = 1'b0;
    for (int entry = 0; entry < SB_DEPTH; entry++) begin
      any_live = any_live | (dut.entry_live[entry] != 4'd0);
    end
  end

  always_comb begin
    if (!first) begin
      pointers_in_table: assert (in_table(tail) && in_table(head) && in_table(close_pointer) && in_table(drain_pointer));
      pointers_in_order: assert (pending <= count_t'(SB_DEPTH)
          && int'(pending) == int'(distance(tail, close_pointer)) + int'(distance(close_pointer, drain_pointer))
                              + int'(distance(drain_pointer, head)));
      request_copies: assert (!any_live || dut.check_req == bank_req);
    end
  end

  // An entry is live for one bank exactly while it lies between head
  // and tail, and its match compares it with that bank's address.
  for (genvar entry = 0; entry < SB_DEPTH; entry++) begin : g_entry

    logic [3:0] live;
    count_t     offset;
    logic       in_window;
    logic [8:0] address;

    assign live      = dut.entry_live[entry];
    assign offset    = count_t'(entry) >= count_t'(head[CREDIT_WIDTH-2:0])
                     ? count_t'(entry) - count_t'(head[CREDIT_WIDTH-2:0])
                     : count_t'(entry) + count_t'(SB_DEPTH) - count_t'(head[CREDIT_WIDTH-2:0]);
    assign in_window = offset < pending;

    always_comb begin
      address = '0;
      for (int bank = 0; bank < 4; bank++) begin
        address = address | ({9{live[bank]}} & bank_addr[bank]);
      end
    end

    always_comb begin
      if (!first) begin
        live_one_bank:   assert ((live & (live - 4'd1)) == 4'd0);
        live_in_window:  assert ((live != 4'd0) == in_window);
        match_current:   assert (live == 4'd0 || dut.entry_match[entry] == (dut.entry_addr[entry] == address));
      end
    end

  end

endmodule
