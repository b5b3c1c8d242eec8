// ---------------------------------------------------------------------
// jpm_axis_ingest.sv    host stream sink and buffer fill side
// ---------------------------------------------------------------------

module jpm_axis_ingest #(
  parameter int SB_DEPTH     = 96,
  parameter int CREDIT_WIDTH = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush_n,

  // Host stream
  input  logic [31:0]             s_axis_tdata,
  input  logic [10:0]             s_axis_tdest,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  // Register file
  input  logic                    stream_hold,
  input  logic                    command_hold,
  output logic                    wb_empty,
  output logic                    void_event,
  output logic                    credit_wait,

  // Crossing
  output logic                    record_alloc,
  output logic [10:0]             record_index,
  output logic                    record_close,
  output logic                    record_void,
  input  logic                    record_space,
  input  logic [CREDIT_WIDTH-1:0] released_count,

  // Buffer port A
  output logic [1:0]              write_enable,
  output logic [8:0]              write_addr,
  output logic [31:0]             write_data,

  // Buffer ownership
  output logic [1:0]              handover_toggle,
  output logic [6:0]              handed_count0,
  output logic [6:0]              handed_count1,
  input  logic [1:0]              return_toggle
);

  localparam logic [6:0] SLOTS = 7'd64;

  // ===================================================================
  // Ownership
  // ===================================================================

  logic [1:0] return_sync;
  logic [1:0] handover_next;
  logic [1:0] fabric_owns;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_return_sync
    jpm_sync u_sync (
      .clk      (clk),
      .rst_n    (flush_n),
      .async_in (return_toggle[buffer]),
      .sync_out (return_sync[buffer])
    );
  end

  // A buffer is the core's from the cycle its handover is decided, one
  // cycle before the toggle moves.
  assign fabric_owns = ~(handover_toggle ^ return_sync) & ~handover_next;

  // ===================================================================
  // Admission
  // ===================================================================

  logic                    framing;
  logic                    open;
  logic                    fill_select;
  logic [6:0]              fill_count;
  logic [CREDIT_WIDTH-1:0] alloc_count;
  logic [CREDIT_WIDTH-1:0] credits_used;
  logic                    credit_free;
  logic                    slot_free;
  logic                    stream_enable;
  logic                    beat;
  logic                    first_beat;
  logic                    record_beat;

  assign credits_used = alloc_count - released_count;
  assign credit_free  = (credits_used < CREDIT_WIDTH'(SB_DEPTH));
  assign slot_free    = fabric_owns[fill_select] & (fill_count < SLOTS);

  // Beats inside a record or its dropped tail never wait. A first beat
  // waits for a credit, a slot, room in the crossing and any command.
  assign s_axis_tready = stream_enable & flush_n & ~stream_hold & (framing | (credit_free & slot_free & record_space & ~command_hold));

  assign beat        = s_axis_tvalid & s_axis_tready;
  assign first_beat  = beat & ~framing;
  assign record_beat = beat & framing & open;

  // Drops TREADY at once in a fabric reset, one edge before the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 1'b0;
    end else begin
      stream_enable <= 1'b1;
    end
  end

  // ===================================================================
  // Framing
  // ===================================================================

  // Kept through a core reset, so that the tail of a record cut by the
  // flush is dropped up to its TLAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 1'b0;
    end else if (beat) begin
      framing <= ~s_axis_tlast;
    end
  end

  // ===================================================================
  // Records
  // ===================================================================

  logic [2:0] beat_index;
  logic       last_word;
  logic       close;
  logic       close_good;

  assign last_word  = (beat_index == 3'd7);
  assign close      = (first_beat & s_axis_tlast) | (record_beat & (s_axis_tlast | last_word));
  assign close_good = record_beat & s_axis_tlast & last_word;

  assign record_alloc = first_beat;
  assign record_index = s_axis_tdest;
  assign record_close = close;
  assign record_void  = ~close_good;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      open       <= 1'b0;
      beat_index <= '0;
      void_event <= 1'b0;
    end else begin
      void_event <= close & ~close_good;
      if (first_beat) begin
        open       <= ~s_axis_tlast;
        beat_index <= 3'd1;
      end else if (record_beat) begin
        open       <= ~close;
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // ===================================================================
  // Buffer writes
  // ===================================================================

  logic write_now;

  assign write_now = first_beat | record_beat;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= write_now & ~fill_select;
      write_enable[1] <= write_now & fill_select;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_addr <= {fill_count[5:0], first_beat ? 3'd0 : beat_index};
      write_data <= s_axis_tdata;
    end
  end

  // ===================================================================
  // Handover
  // ===================================================================

  logic [6:0] count_next;
  logic       boundary;
  logic       handover;

  // Decided only where no record stays open, and one cycle before the
  // toggle, so the last word is written before the core can read it.
  assign count_next = fill_count + {6'd0, close};
  assign boundary   = close | (~open & ~first_beat);
  assign handover   = boundary & fabric_owns[fill_select] & (count_next != 7'd0) & ((count_next == SLOTS) | fabric_owns[~fill_select]);

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      fill_select     <= 1'b0;
      fill_count      <= '0;
      handover_next   <= '0;
      handover_toggle <= '0;
      handed_count0   <= '0;
      handed_count1   <= '0;
      alloc_count     <= '0;
    end else begin
      handover_toggle <= handover_toggle ^ handover_next;
      handover_next   <= '0;

      if (first_beat) begin
        alloc_count <= alloc_count + 1'b1;
      end

      if (handover) begin
        handover_next[fill_select] <= 1'b1;
        fill_select                <= ~fill_select;
        fill_count                 <= '0;
        if (fill_select) begin
          handed_count1 <= count_next;
        end else begin
          handed_count0 <= count_next;
        end
      end else begin
        fill_count <= count_next;
      end
    end
  end

  // ===================================================================
  // Status
  // ===================================================================

  assign wb_empty = ~framing & (fill_count == 7'd0) & (&fabric_owns) & (credits_used == '0);

  // A credit counts as free here only once its release has crossed from
  // the core side, not at the bank write.
  assign credit_wait = ~framing & s_axis_tvalid & ~credit_free;

  // ===================================================================
  // Assertions
  // ===================================================================

  // A random start leaves the state undefined until the first reset,
  // so the checks wait for one. The flag follows the reset level, since
  // a gated clock can be closed while the reset is asserted.
  logic reset_seen = 1'b0;

  always_latch begin
    if (!flush_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_slot_on_first: assert property (@(posedge clk) disable iff (!flush_n || !reset_seen) !first_beat || (slot_free & credit_free));
  a_write_owned:   assert property (@(posedge clk) disable iff (!flush_n || !reset_seen) !write_now || fabric_owns[fill_select]);
  a_wait_held:     assert property (@(posedge clk) disable iff (!flush_n || !reset_seen) !credit_wait || !s_axis_tready);

endmodule
