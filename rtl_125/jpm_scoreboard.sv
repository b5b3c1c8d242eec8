// ---------------------------------------------------------------------
// jpm_scoreboard.sv    pending-update table with one-cycle checks
// ---------------------------------------------------------------------

module jpm_scoreboard #(
  parameter int SB_DEPTH     = 96,
  parameter int CREDIT_WIDTH = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    clock_enable,

  // Crossing
  input  logic                    alloc_valid,
  input  logic [10:0]             alloc_index,
  input  logic                    close_valid,
  input  logic                    close_void,
  output logic [CREDIT_WIDTH-1:0] release_gray,

  // Bank checks
  input  logic [3:0]              sb_req,
  input  logic [8:0]              sb_addr [4],
  output logic [3:0]              sb_hold,
  input  logic                    wb_done,

  // Drain
  output logic                    drain_ready,
  output logic [10:0]             drain_index,
  output logic                    drain_void,
  output logic                    drain_settled,
  input  logic                    drain_take
);

  localparam int INDEX_WIDTH = $clog2(SB_DEPTH);
  localparam int TREE_LEVELS = $clog2(SB_DEPTH);
  localparam int TREE_WIDTH  = 1 << TREE_LEVELS;

  typedef struct packed {
    logic                   wrap;
    logic [INDEX_WIDTH-1:0] index;
  } pointer_t;

  function automatic pointer_t advance(pointer_t pointer);
    pointer_t result;
    if (pointer.index == INDEX_WIDTH'(SB_DEPTH - 1)) begin
      result.index = '0;
      result.wrap  = ~pointer.wrap;
    end else begin
      result.index = pointer.index + 1'b1;
      result.wrap  = pointer.wrap;
    end
    return result;
  endfunction

  // ===================================================================
  // Table
  // ===================================================================

  // An entry keeps one live bit per bank, so each check compares the
  // address alone. The bank of the drain's entry is read back from them.
  logic [3:0] entry_live [SB_DEPTH];
  logic [8:0] entry_addr [SB_DEPTH];
  logic       entry_void [SB_DEPTH];

  // Bank and address of each entry after the next edge
  logic [3:0] entry_owner_next [SB_DEPTH];
  logic [8:0] entry_addr_next  [SB_DEPTH];

  pointer_t tail;
  pointer_t close_pointer;
  pointer_t drain_pointer;
  pointer_t head;
  logic     release_now;

  assign release_now = wb_done | (drain_take & drain_void);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail          <= '0;
      close_pointer <= '0;
      drain_pointer <= '0;
      head          <= '0;
    end else begin
      if (alloc_valid) begin
        tail <= advance(tail);
      end
      if (close_valid) begin
        close_pointer <= advance(close_pointer);
      end
      if (drain_take) begin
        drain_pointer <= advance(drain_pointer);
      end
      if (release_now) begin
        head <= advance(head);
      end
    end
  end

  for (genvar entry = 0; entry < SB_DEPTH; entry++) begin : g_entry

    logic allocate;
    logic release_entry;
    logic close_entry;

    assign allocate      = alloc_valid & (tail.index == INDEX_WIDTH'(entry));
    assign release_entry = release_now & (head.index == INDEX_WIDTH'(entry));
    assign close_entry   = close_valid & (close_pointer.index == INDEX_WIDTH'(entry));

    assign entry_owner_next[entry] = allocate ? 4'b0001 << alloc_index[10:9] : entry_live[entry];
    assign entry_addr_next[entry]  = allocate ? alloc_index[8:0] : entry_addr[entry];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_live[entry] <= '0;
      end else if (allocate) begin
        entry_live[entry] <= 4'b0001 << alloc_index[10:9];
      end else if (release_entry) begin
        entry_live[entry] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_addr[entry] <= alloc_index[8:0];
      end
    end

    // A one-beat record is allocated and closed by the same item
    always_ff @(posedge clk) begin
      if (close_entry) begin
        entry_void[entry] <= close_void;
      end
    end

  end

  // ===================================================================
  // Checks
  // ===================================================================

  // The banks give their next request and address a cycle ahead. Each
  // entry registers whether its next address equals that of its next
  // bank, so the hold is an OR of registered matches under the live bits
  // of the read's cycle. An allocated entry is compared as alloc_index,
  // so its match is never stale.
  //
  // The requests and matches run on the table's gated clock, which is
  // open at every edge after which an entry is live. A value left stale
  // while the clock is off therefore never meets a live entry.
  logic [3:0]          check_req;
  logic [SB_DEPTH-1:0] entry_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_req <= '0;
    end else begin
      check_req <= sb_req;
    end
  end

  for (genvar entry = 0; entry < SB_DEPTH; entry++) begin : g_match

    logic [8:0] bank_addr_next;

    always_comb begin
      bank_addr_next = '0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_addr_next = bank_addr_next | ({9{entry_owner_next[entry][bank]}} & sb_addr[bank]);
      end
    end

    always_ff @(posedge clk) begin
      entry_match[entry] <= entry_addr_next[entry] == bank_addr_next;
    end

  end

  // Live matches of each bank, ORed in a balanced tree
  for (genvar bank = 0; bank < 4; bank++) begin : g_check

    logic [TREE_WIDTH-1:0] tree [TREE_LEVELS + 1];

    for (genvar entry = 0; entry < TREE_WIDTH; entry++) begin : g_hit
      if (entry < SB_DEPTH) begin : g_live
        assign tree[0][entry] = entry_live[entry][bank] & entry_match[entry];
      end else begin : g_pad
        assign tree[0][entry] = 1'b0;
      end
    end

    for (genvar level = 1; level <= TREE_LEVELS; level++) begin : g_level
      for (genvar node = 0; node < TREE_WIDTH; node++) begin : g_node
        if (node < (TREE_WIDTH >> level)) begin : g_or
          assign tree[level][node] = tree[level - 1][2 * node] | tree[level - 1][2 * node + 1];
        end else begin : g_unused
          assign tree[level][node] = 1'b0;
        end
      end
    end

    assign sb_hold[bank] = check_req[bank] & tree[TREE_LEVELS][0];

  end

  // ===================================================================
  // Drain
  // ===================================================================

  logic [3:0] drain_live;
  logic [1:0] drain_bank;

  assign drain_live = entry_live[drain_pointer.index];

  always_comb begin
    drain_bank = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (drain_live[bank]) begin
        drain_bank = 2'(bank);
      end
    end
  end

  assign drain_ready   = (drain_pointer != close_pointer);
  assign drain_index   = {drain_bank, entry_addr[drain_pointer.index]};
  assign drain_void    = entry_void[drain_pointer.index];
  assign drain_settled = (head == drain_pointer);

  // ===================================================================
  // Credit return
  // ===================================================================

  logic [CREDIT_WIDTH-1:0] release_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      release_gray  <= '0;
    end else if (release_now) begin
      release_count <= release_count + 1'b1;
      release_gray  <= (release_count + 1'b1) ^ ((release_count + 1'b1) >> 1);
    end
  end

  assign clock_enable = (tail != head) | alloc_valid | close_valid;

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

  a_one_release:   assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(wb_done & drain_take & drain_void));
  a_void_settled:  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(drain_take & drain_void) || drain_settled);
  a_done_drained:  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !wb_done || ((head != drain_pointer) & ~entry_void[head.index]));
  a_take_ready:    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !drain_take || drain_ready);

  // Hold of a compare of every live entry with the bank's address
  // register, which took sb_addr at the last edge
  function automatic logic direct_hold(int bank, logic [8:0] address);
    logic hold;
    hold = 1'b0;
    for (int entry = 0; entry < SB_DEPTH; entry++) begin
      if (entry_live[entry][bank] && entry_addr[entry] == address) begin
        hold = check_req[bank];
      end
    end
    return hold;
  endfunction

  for (genvar bank = 0; bank < 4; bank++) begin : g_direct
    a_hold_direct: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) sb_hold[bank] == direct_hold(bank, $past(sb_addr[bank])));
  end

endmodule
