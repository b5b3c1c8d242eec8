// ---------------------------------------------------------------------
// jpm_drain.sv    buffer read side and write-back broadcast
// ---------------------------------------------------------------------

module jpm_drain (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         rst_n,
  output logic         clock_enable,

  // Buffer ownership
  input  logic [1:0]   handover_toggle,
  input  logic [6:0]   handed_count0,
  input  logic [6:0]   handed_count1,
  output logic [1:0]   return_toggle,

  // Scoreboard
  input  logic         drain_ready,
  input  logic [10:0]  drain_index,
  input  logic         drain_void,
  input  logic         drain_settled,
  output logic         drain_take,

  // Buffer port B
  output logic [1:0]   read_enable,
  output logic [8:0]   read_addr,
  input  logic [31:0]  buffer0_dout,
  input  logic [31:0]  buffer1_dout,

  // Write-back broadcast
  output logic [3:0]   wb_valid,
  output logic [8:0]   wb_addr,
  output logic [255:0] wb_data
);

  // ===================================================================
  // Ownership
  // ===================================================================

  // The synchronizers sit on the ungated root so that a handover is seen
  // while this branch is gated off.
  logic [1:0] handover_sync;
  logic [1:0] core_owns;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_handover_sync
    jpm_sync u_sync (
      .clk      (root_clk),
      .rst_n    (rst_n),
      .async_in (handover_toggle[buffer]),
      .sync_out (handover_sync[buffer])
    );
  end

  assign core_owns = handover_sync ^ return_toggle;

  // ===================================================================
  // Record sequence
  // ===================================================================

  logic        select;
  logic [6:0]  slot;
  logic [6:0]  slot_next;
  logic [6:0]  record_total;
  logic        reading;
  logic [2:0]  word;
  logic        owned;
  logic        start_good;
  logic        pass_void;
  logic        record_done;
  logic        last_read;
  logic [10:0] record_index;

  assign owned        = core_owns[select];
  assign record_total = select ? handed_count1 : handed_count0;
  assign slot_next    = slot + 7'd1;

  // A void record is passed only once every earlier write is reported,
  // so its release never meets a wb_done.
  assign start_good  = ~reading & owned & drain_ready & ~drain_void;
  assign pass_void   = ~reading & owned & drain_ready & drain_void & drain_settled;
  assign drain_take  = start_good | pass_void;
  assign last_read   = reading & (word == 3'd7);
  assign record_done = last_read | pass_void;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select        <= 1'b0;
      slot          <= '0;
      reading       <= 1'b0;
      word          <= '0;
      return_toggle <= '0;
      read_enable   <= '0;
      record_index  <= '0;
    end else begin
      if (start_good) begin
        reading        <= 1'b1;
        word           <= '0;
        record_index   <= drain_index;
        read_enable[0] <= ~select;
        read_enable[1] <= select;
      end else if (last_read) begin
        reading     <= 1'b0;
        read_enable <= '0;
      end else if (reading) begin
        word <= word + 3'd1;
      end

      // The buffer goes back at the edge that reads its last word. Port B
      // keeps that word on its outputs until its next read.
      if (record_done) begin
        if (slot_next == record_total) begin
          slot                  <= '0;
          select                <= ~select;
          return_toggle[select] <= ~return_toggle[select];
        end else begin
          slot <= slot_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_good) begin
      read_addr <= {slot[5:0], 3'd0};
    end else if (reading & ~last_read) begin
      read_addr <= {slot[5:0], word + 3'd1};
    end
  end

  // ===================================================================
  // Read pipeline
  // ===================================================================

  // Edge E0 samples the read of word 7, E1 registers it next to the
  // macro, E2 completes the record and raises wb_valid, and the bank
  // registers wb_valid at E3.
  logic        capture;
  logic        capture_select;
  logic [2:0]  capture_word;
  logic        assemble;
  logic [2:0]  assemble_word;
  logic [31:0] word_data;
  logic [10:0] write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture  <= 1'b0;
      assemble <= 1'b0;
      wb_valid <= '0;
    end else begin
      capture  <= reading;
      assemble <= capture;
      wb_valid <= (assemble & (assemble_word == 3'd7)) ? (4'b0001 << write_index[10:9]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    capture_select <= select;
    capture_word   <= word;
    assemble_word  <= capture_word;
    if (last_read) begin
      write_index <= record_index;
    end
    if (capture) begin
      word_data <= capture_select ? buffer1_dout : buffer0_dout;
    end
  end

  // Record assembly
  // One fixed slice per beat, because a variable part-select comes back
  // from Yosys as an out-of-range select that Verilator reads as zero.
  for (genvar beat = 0; beat < 8; beat++) begin : g_assemble
    always_ff @(posedge clk) begin
      if (assemble & (assemble_word == 3'(beat))) begin
        wb_data[32 * beat +: 32] <= word_data;
      end
    end
  end

  assign wb_addr = write_index[8:0];

  assign clock_enable = (|core_owns) | reading | capture | assemble | (|wb_valid);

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

  a_one_record_per_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(wb_valid));
  a_read_owned:          assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !reading || owned);

endmodule
