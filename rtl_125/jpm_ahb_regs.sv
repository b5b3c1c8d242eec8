// ---------------------------------------------------------------------
// jpm_ahb_regs.sv    AHB-Lite slave and register file
// ---------------------------------------------------------------------

module jpm_ahb_regs (
  input  logic        clk,
  input  logic        regs_clk,
  input  logic        rst_n,
  output logic        regs_enable,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic        ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Commands to the crossing
  output logic        command_sweep,
  output logic        command_bist,
  output logic [11:0] command_time,
  output logic [3:0]  command_step,
  input  logic        command_taken,

  // Write-back status
  input  logic        fabric_core_reset_n,
  input  logic        fabric_core_flush_n,
  input  logic        wb_empty,
  input  logic        void_event,
  input  logic        credit_wait,
  output logic        stream_hold,
  output logic        command_hold,

  // Core status, held by the core while its busy flag is low
  input  logic        fabric_core_status_n,
  input  logic        sweep_active,
  input  logic        sweep_overdue,
  input  logic [11:0] sweep_due_count,
  input  logic [15:0] sweep_cycle_count,
  input  logic        bist_active,
  input  logic [17:0] bist_fail
);

  // ===================================================================
  // Register map
  // ===================================================================

  localparam logic [9:0]  ADDR_ID           = 10'h000;
  localparam logic [9:0]  ADDR_COMMAND      = 10'h001;
  localparam logic [9:0]  ADDR_STATUS       = 10'h002;
  localparam logic [9:0]  ADDR_STATUS_CLEAR = 10'h003;
  localparam logic [9:0]  ADDR_BLOCK_TIME   = 10'h004;
  localparam logic [9:0]  ADDR_BLOCK_STEP   = 10'h005;
  localparam logic [9:0]  ADDR_DUE_COUNT    = 10'h006;
  localparam logic [9:0]  ADDR_BIST_RESULT  = 10'h007;
  localparam logic [9:0]  ADDR_SWEEP_CYCLES = 10'h008;

  localparam logic [31:0] ID_VALUE          = 32'h4A50_4D03;
  localparam logic [3:0]  STEP_MAX          = 4'd10;

  // ===================================================================
  // Address phase
  // ===================================================================

  typedef enum logic [1:0] {
    RESPONSE_DATA,
    RESPONSE_OKAY,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND
  } response_t;

  response_t  response;
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_addr;
  logic       transfer;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_addr  <= '0;
    end else if (ahb_hready) begin
      data_valid <= transfer;
      data_write <= ahb_hwrite;
      data_addr  <= ahb_haddr;
    end
  end

  // ===================================================================
  // Data phase decode
  // ===================================================================

  logic write_strobe;
  logic command_cycle;

  // A COMMAND write takes one wait state. Its response depends on
  // HWDATA, which arrives too late in the cycle to drive HRESP directly.
  assign write_strobe  = data_valid & data_write & (response == RESPONSE_DATA);
  assign command_cycle = write_strobe & (data_addr == ADDR_COMMAND);

  // ===================================================================
  // Core status crossings
  // ===================================================================

  logic sweep_running;
  logic sweep_running_q;
  logic bist_running;
  logic bist_running_q;
  logic sweep_finished;
  logic bist_finished;

  // These follow the core through a fabric reset, so that a run that
  // continues shows busy at once and is recorded at its end. After a
  // core reset they wait until the core side has cleared its busy levels.
  jpm_sync u_sweep_sync (
    .clk      (clk),
    .rst_n    (fabric_core_status_n),
    .async_in (sweep_active),
    .sync_out (sweep_running)
  );

  jpm_sync u_bist_sync (
    .clk      (clk),
    .rst_n    (fabric_core_status_n),
    .async_in (bist_active),
    .sync_out (bist_running)
  );

  always_ff @(posedge clk or negedge fabric_core_status_n) begin
    if (!fabric_core_status_n) begin
      sweep_running_q <= 1'b0;
      bist_running_q  <= 1'b0;
    end else begin
      sweep_running_q <= sweep_running;
      bist_running_q  <= bist_running;
    end
  end

  // Results are taken at the edge where busy falls
  assign sweep_finished = sweep_running_q & ~sweep_running;
  assign bist_finished  = bist_running_q & ~bist_running;

  // ===================================================================
  // Fabric reset recovery
  // ===================================================================

  logic fabric_reset_settling;
  logic core_flush_seen;

  // After a fabric reset, commands and beats wait until the core side has
  // left its flush. A sweep or BIST that the core took just before the
  // reset then shows busy again before the next command is checked,
  // because the reset has cleared its pending bit. The flush is first
  // seen low, because a reset shorter than a cycle ends before the
  // synchronizer's output falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_reset_settling <= 1'b1;
      core_flush_seen       <= 1'b0;
    end else begin
      if (!fabric_core_flush_n) begin
        core_flush_seen <= 1'b1;
      end
      if (core_flush_seen & fabric_core_flush_n) begin
        fabric_reset_settling <= 1'b0;
      end
    end
  end

  // ===================================================================
  // Command checks
  // ===================================================================

  logic        sweep_pending;
  logic        bist_pending;
  logic        sweep_busy;
  logic        bist_busy;
  logic        core_reset;
  logic [11:0] block_time;
  logic [3:0]  block_step;
  logic [11:0] step_mask;
  logic        sweep_request;
  logic        bist_request;
  logic        sweep_refused;
  logic        bist_refused;
  logic        command_refused;
  logic        sweep_accept;
  logic        bist_accept;

  assign sweep_busy = sweep_pending | sweep_running_q;
  assign bist_busy  = bist_pending | bist_running_q;
  assign core_reset = ~fabric_core_reset_n | fabric_reset_settling;
  assign step_mask  = (12'd1 << block_step) - 12'd1;

  assign sweep_request = command_cycle & ahb_hwdata[0];
  assign bist_request  = command_cycle & ahb_hwdata[1];

  assign sweep_refused = sweep_request & (sweep_busy | bist_busy | core_reset | bist_request | (block_step > STEP_MAX) | ((block_time & step_mask) != 12'd0));
  assign bist_refused  = bist_request & (sweep_busy | bist_busy | core_reset | ~wb_empty);

  assign command_refused = sweep_refused | bist_refused;
  assign sweep_accept    = sweep_request & ~command_refused;
  assign bist_accept     = bist_request & ~command_refused;

  // ===================================================================
  // Response
  // ===================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= RESPONSE_DATA;
    end else begin
      case (response)
        RESPONSE_DATA: begin
          if (command_cycle & command_refused) begin
            response <= RESPONSE_ERROR_FIRST;
          end else if (command_cycle) begin
            response <= RESPONSE_OKAY;
          end
        end
        RESPONSE_ERROR_FIRST: response <= RESPONSE_ERROR_SECOND;
        default:              response <= RESPONSE_DATA;
      endcase
    end
  end

  assign ahb_hreadyout = ~command_cycle & (response != RESPONSE_ERROR_FIRST);
  assign ahb_hresp     = (response == RESPONSE_ERROR_FIRST) | (response == RESPONSE_ERROR_SECOND);

  // No beat is taken while BIST is requested or runs, or while commands
  // are refused for a reset. First beats also wait in a command's data
  // cycle, so that WB_EMPTY holds still under the check, and while the
  // command waits for the crossing.
  assign stream_hold  = bist_busy | core_reset;
  assign command_hold = command_cycle | command_sweep | command_bist;

  // ===================================================================
  // Command state
  // ===================================================================

  // A core reset drops any command in flight. The running flags clear
  // with it, so a run that the reset stops is never recorded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      bist_pending  <= 1'b0;
      command_sweep <= 1'b0;
      command_bist  <= 1'b0;
    end else if (core_reset) begin
      sweep_pending <= 1'b0;
      bist_pending  <= 1'b0;
      command_sweep <= 1'b0;
      command_bist  <= 1'b0;
    end else begin
      if (sweep_accept) begin
        sweep_pending <= 1'b1;
        command_sweep <= 1'b1;
      end else begin
        if (sweep_running_q) begin
          sweep_pending <= 1'b0;
        end
        if (command_taken) begin
          command_sweep <= 1'b0;
        end
      end

      if (bist_accept) begin
        bist_pending <= 1'b1;
        command_bist <= 1'b1;
      end else begin
        if (bist_running_q) begin
          bist_pending <= 1'b0;
        end
        if (command_taken) begin
          command_bist <= 1'b0;
        end
      end
    end
  end

  // ===================================================================
  // Status flags
  // ===================================================================

  logic status_clear;
  logic overdue_sticky;
  logic void_sticky;
  logic credit_stall_sticky;
  logic bist_done;

  assign status_clear = write_strobe & (data_addr == ADDR_STATUS_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overdue_sticky      <= 1'b0;
      void_sticky         <= 1'b0;
      credit_stall_sticky <= 1'b0;
      bist_done           <= 1'b0;
    end else begin
      if (sweep_finished & sweep_overdue) begin
        overdue_sticky <= 1'b1;
      end else if (status_clear & ahb_hwdata[4]) begin
        overdue_sticky <= 1'b0;
      end

      if (void_event) begin
        void_sticky <= 1'b1;
      end else if (status_clear & ahb_hwdata[5]) begin
        void_sticky <= 1'b0;
      end

      if (credit_wait) begin
        credit_stall_sticky <= 1'b1;
      end else if (status_clear & ahb_hwdata[8]) begin
        credit_stall_sticky <= 1'b0;
      end

      if (bist_accept) begin
        bist_done <= 1'b0;
      end else if (bist_finished) begin
        bist_done <= 1'b1;
      end else if (status_clear & ahb_hwdata[2]) begin
        bist_done <= 1'b0;
      end
    end
  end

  // ===================================================================
  // Register file
  // ===================================================================

  logic [11:0] due_count;
  logic [15:0] sweep_cycles;
  logic [17:0] bist_result;

  // Gated branch, open for a write data phase or a result capture
  assign regs_enable = (data_valid & data_write) | sweep_finished | bist_finished;

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_time   <= '0;
      block_step   <= '0;
      command_time <= '0;
      command_step <= '0;
      due_count    <= '0;
      sweep_cycles <= '0;
      bist_result  <= '0;
    end else begin
      if (write_strobe & (data_addr == ADDR_BLOCK_TIME)) begin
        block_time <= ahb_hwdata[11:0];
      end
      if (write_strobe & (data_addr == ADDR_BLOCK_STEP)) begin
        block_step <= ahb_hwdata[3:0];
      end

      if (sweep_accept) begin
        command_time <= block_time;
        command_step <= block_step;
      end

      if (sweep_finished) begin
        due_count    <= sweep_due_count;
        sweep_cycles <= sweep_cycle_count;
      end
      if (bist_finished) begin
        bist_result <= bist_fail;
      end
    end
  end

  // ===================================================================
  // Read data
  // ===================================================================

  logic [8:0]  status;
  logic [31:0] read_data;

  assign status = {credit_stall_sticky, wb_empty, core_reset, void_sticky, overdue_sticky, bist_done & (|bist_result), bist_done, bist_busy, sweep_busy};

  always_comb begin
    case (data_addr)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_STATUS:       read_data = {23'd0, status};
      ADDR_BLOCK_TIME:   read_data = {20'd0, block_time};
      ADDR_BLOCK_STEP:   read_data = {28'd0, block_step};
      ADDR_DUE_COUNT:    read_data = {20'd0, due_count};
      ADDR_BIST_RESULT:  read_data = {14'd0, bist_result};
      ADDR_SWEEP_CYCLES: read_data = {16'd0, sweep_cycles};
      default:           read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = (data_valid & ~data_write) ? read_data : 32'd0;

  // ===================================================================
  // Assertions
  // ===================================================================

  // A random start leaves the state undefined until the first reset,
  // so the checks wait for one.
  logic reset_seen = 1'b0;

  always_latch begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A fabric reset shorter than a cycle clears the flag between two
  // edges without being sampled. The settling flag, which it sets,
  // excuses that edge.
  a_stall_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !$past(credit_wait) || credit_stall_sticky || fabric_reset_settling);

  // The end of a BIST run sets BIST_DONE even in the cycle of a clear
  a_done_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !$past(bist_finished) || bist_done || fabric_reset_settling);

endmodule
