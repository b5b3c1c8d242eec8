// ---------------------------------------------------------------------
// jpm_bank_ctrl.sv    sweep addresses, retry list, read and write port
// ---------------------------------------------------------------------

module jpm_bank_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // sweep control
  input  logic         ctl_start,
  input  logic [11:0]  ctl_time,
  input  logic [3:0]   ctl_step,
  output logic         ctl_busy,
  output logic [11:0]  block_time,
  output logic [3:0]   block_step,
  input  logic         path_busy,

  // scoreboard check
  output logic         sb_req,
  output logic [8:0]   sb_addr,
  input  logic         sb_hold,

  // write port
  input  logic         wb_valid,
  input  logic [8:0]   wb_addr,
  input  logic [255:0] wb_data,
  output logic         wb_done,

  // record path
  input  logic         out_free,
  output logic         read_pending,
  output logic         sweeping,

  input  logic         bist_active,

  // SRAM functional port
  output logic         sram_clk,
  output logic         sram_men,
  output logic         sram_wen,
  output logic         sram_ren,
  output logic [8:0]   sram_addr,
  output logic [255:0] sram_din
);

  localparam int RETRY_DEPTH = 4;

  logic         sweep_clk;
  logic         write_clk;

  logic         write_pending;
  logic [8:0]   write_addr;
  logic [255:0] write_data;
  logic         write_issue;

  logic         start_pending;
  logic         slot_req;
  logic [8:0]   slot_addr;
  logic         read_ready;
  logic         read_enable;
  logic         slot_pending;
  logic         slot_held;

  logic [9:0]   next_address;
  logic [8:0]   retry_addr [RETRY_DEPTH];
  logic [2:0]   retry_count;

  // ===================================================================
  // Read enable
  // ===================================================================

  // sb_hold comes back late from the scoreboard. It meets the other
  // terms in the last gate before the macro pins and is registered once
  // as read_pending. The outcome of the slot is applied to the address
  // register and retry list from those registers one edge later, and
  // slot_req is low in that cycle.
  assign read_ready  = slot_req & out_free & ~write_pending & ~bist_active & ~test_mode;
  assign read_enable = read_ready & ~sb_hold;

  assign write_issue = write_pending & ~bist_active & ~test_mode;

  // ===================================================================
  // SRAM functional port
  // ===================================================================

  jpm_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    ((slot_req | write_pending) & ~bist_active),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  assign sram_men  = write_issue | read_enable;
  assign sram_ren  = read_enable;
  assign sram_wen  = write_issue;
  assign sram_addr = write_pending ? write_addr : slot_addr;
  assign sram_din  = write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      slot_pending <= read_ready;
      read_pending <= read_enable;
    end
  end

  assign slot_held = slot_pending & ~read_pending;
  assign sweeping  = slot_req | slot_pending;

  // ===================================================================
  // Write port
  // ===================================================================

  // A registered wb_valid issues its write in the next cycle, ahead of
  // any read, and wb_done follows one cycle after the write. A write
  // that arrives during BIST is dropped but still reported, so the
  // scoreboard entry is released.
  jpm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wb_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= wb_addr;
    write_data <= wb_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      wb_done       <= 1'b0;
    end else begin
      write_pending <= wb_valid;
      wb_done       <= write_pending;
    end
  end

  // ===================================================================
  // Sweep addresses and retry list
  // ===================================================================

  // New addresses go first. A held address joins the back of the retry
  // list. The list is offered once every address has been issued, or
  // when a hold finds it full, in which case the oldest entry is offered
  // next and the held address takes its place at the back.
  jpm_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (ctl_start | start_pending | sweeping),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  logic       sweep_exhausted;
  logic       retry_full;

  assign sweep_exhausted = next_address[9];
  assign retry_full      = retry_count == 3'(RETRY_DEPTH);

  // Outcome of a read
  logic       read_req;
  logic [8:0] read_addr;
  logic [9:0] read_next;
  logic [2:0] read_count;
  logic [8:0] read_list [RETRY_DEPTH];

  always_comb begin
    read_req   = 1'b1;
    read_addr  = next_address[8:0];
    read_next  = next_address + 10'd1;
    read_count = retry_count;
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      read_list[i] = retry_addr[i];
    end
    if (sweep_exhausted) begin
      read_next = next_address;
      if (retry_count == 3'd0) begin
        read_req  = 1'b0;
        read_addr = slot_addr;
      end else begin
        read_addr  = retry_addr[0];
        read_count = retry_count - 3'd1;
        for (int i = 0; i < RETRY_DEPTH - 1; i++) begin
          read_list[i] = retry_addr[i + 1];
        end
      end
    end
  end

  // Outcome of a hold
  logic [8:0] queue [RETRY_DEPTH + 1];
  logic [8:0] held_addr;
  logic [9:0] held_next;
  logic [2:0] held_count;
  logic [8:0] held_list [RETRY_DEPTH];

  always_comb begin
    for (int i = 0; i <= RETRY_DEPTH; i++) begin
      queue[i] = slot_addr;
    end
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      if (3'(i) < retry_count) begin
        queue[i] = retry_addr[i];
      end
    end
    if (retry_full || sweep_exhausted) begin
      held_addr  = queue[0];
      held_next  = next_address;
      held_count = retry_count;
      for (int i = 0; i < RETRY_DEPTH; i++) begin
        held_list[i] = queue[i + 1];
      end
    end else begin
      held_addr  = next_address[8:0];
      held_next  = next_address + 10'd1;
      held_count = retry_count + 3'd1;
      for (int i = 0; i < RETRY_DEPTH; i++) begin
        held_list[i] = queue[i];
      end
    end
  end

  // Sweep start
  // The start is registered before it reaches the next slot, so that no
  // path runs from the ctl_start pin through the bank to the check's
  // pins. The first read follows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= ctl_start;
    end
  end

  // Next read slot, which the scoreboard compares one cycle ahead. The
  // address, like the counters and the list, leaves out read_ready,
  // which comes late from the lane. It can, because a slot's outcome
  // (slot_pending) and a request are never set together.
  always_comb begin
    sb_req  = slot_req;
    sb_addr = slot_addr;
    if (start_pending) begin
      sb_req = 1'b1;
    end else if (read_ready) begin
      sb_req = 1'b0;
    end else if (slot_held) begin
      sb_req = 1'b1;
    end else if (slot_pending) begin
      sb_req = read_req;
    end
    if (start_pending) begin
      sb_addr = 9'd0;
    end else if (slot_held) begin
      sb_addr = held_addr;
    end else if (slot_pending) begin
      sb_addr = read_addr;
    end
  end

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_req  <= 1'b0;
      slot_addr <= 9'd0;
    end else begin
      slot_req  <= sb_req;
      slot_addr <= sb_addr;
    end
  end

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address <= 10'd512;
      retry_count  <= 3'd0;
    end else if (start_pending) begin
      next_address <= 10'd1;
      retry_count  <= 3'd0;
    end else if (slot_held) begin
      next_address <= held_next;
      retry_count  <= held_count;
    end else if (slot_pending) begin
      next_address <= read_next;
      retry_count  <= read_count;
    end
  end

  always_ff @(posedge sweep_clk) begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      if (slot_held) begin
        retry_addr[i] <= held_list[i];
      end else if (slot_pending) begin
        retry_addr[i] <= read_list[i];
      end
    end
  end

  always_ff @(posedge sweep_clk) begin
    if (ctl_start) begin
      block_time <= ctl_time;
      block_step <= ctl_step;
    end
  end

  // ===================================================================
  // Busy
  // ===================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_busy <= 1'b0;
    end else begin
      ctl_busy <= ctl_start | start_pending | sweeping | read_pending | path_busy;
    end
  end

  // ===================================================================
  // Invariants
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

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    no_read_with_write: assert (!rst_n || !reset_seen || !(sram_ren && sram_wen));
    retry_within_depth: assert (!rst_n || !reset_seen || retry_count <= 3'(RETRY_DEPTH));
    outcome_alone:      assert (!rst_n || !reset_seen || !(slot_req && slot_pending));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
