// ---------------------------------------------------------------------
// jpm_top.sv    Dalkeith-JPM top level
// ---------------------------------------------------------------------

module jpm_top #(
  parameter int SB_DEPTH = 96
) (
  // Force-array lanes
  output logic [167:0] fa0_data,
  output logic         fa0_valid,
  input  logic         fa0_ready,
  output logic [167:0] fa1_data,
  output logic         fa1_valid,
  input  logic         fa1_ready,
  output logic [167:0] fa2_data,
  output logic         fa2_valid,
  input  logic         fa2_ready,
  output logic [167:0] fa3_data,
  output logic         fa3_valid,
  input  logic         fa3_ready,

  // Host stream
  input  logic [31:0]  s_axis_tdata,
  input  logic [10:0]  s_axis_tdest,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // AHB-Lite slave
  // HSIZE and the byte address are ignored, since every access is 32 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Clocks and resets
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // Test access
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int CREDIT_WIDTH = $clog2(SB_DEPTH) + 1;

  // ===================================================================
  // Clocks and resets
  // ===================================================================

  logic       core_root_clk;
  logic       fabric_root_clk;
  logic       core_reset_n;
  logic       core_flush_n;
  logic       fabric_flush_n;
  logic       fabric_core_reset_n;
  logic       fabric_core_status_n;
  logic       fabric_core_flush_n;
  logic       scoreboard_clk;
  logic       drain_clk;
  logic       mbist_clk;
  logic       regs_clk;
  logic [1:0] buffer_read_clk;
  logic [1:0] buffer_write_clk;
  logic [1:0] buffer_bist_write_clk;
  logic [1:0] buffer_bist_read_clk;
  logic       scoreboard_enable;
  logic       drain_enable;
  logic       mbist_enable;
  logic       regs_enable;
  logic [1:0] buffer_read_enable;
  logic [1:0] buffer_write_enable;
  logic       bist_write_clock_enable;
  logic       bist_read_clock_enable;

  jpm_clock_ctrl u_clock_ctrl (
    .core_clk                 (core_clk),
    .fabric_clk               (fabric_clk),
    .test_clk                 (test_clk),
    .test_mode                (test_mode),
    .scan_en                  (scan_en),
    .core_rst_n               (core_rst_n),
    .fabric_rst_n             (fabric_rst_n),
    .core_root_clk            (core_root_clk),
    .fabric_root_clk          (fabric_root_clk),
    .core_reset_n             (core_reset_n),
    .core_flush_n             (core_flush_n),
    .fabric_flush_n           (fabric_flush_n),
    .fabric_core_reset_n      (fabric_core_reset_n),
    .fabric_core_status_n     (fabric_core_status_n),
    .fabric_core_flush_n      (fabric_core_flush_n),
    .scoreboard_enable        (scoreboard_enable),
    .drain_enable             (drain_enable),
    .mbist_enable             (mbist_enable),
    .buffer_read_enable       (buffer_read_enable),
    .buffer_bist_write_enable ({2{bist_write_clock_enable}}),
    .buffer_bist_read_enable  ({2{bist_read_clock_enable}}),
    .regs_enable              (regs_enable),
    .buffer_write_enable      (buffer_write_enable),
    .scoreboard_clk           (scoreboard_clk),
    .drain_clk                (drain_clk),
    .mbist_clk                (mbist_clk),
    .buffer_read_clk          (buffer_read_clk),
    .buffer_bist_write_clk    (buffer_bist_write_clk),
    .buffer_bist_read_clk     (buffer_bist_read_clk),
    .regs_clk                 (regs_clk),
    .buffer_write_clk         (buffer_write_clk)
  );

  // ===================================================================
  // Register file
  // ===================================================================

  logic        command_sweep;
  logic        command_bist;
  logic [11:0] command_time;
  logic [3:0]  command_step;
  logic        command_taken;
  logic        wb_empty;
  logic        void_event;
  logic        credit_wait;
  logic        stream_hold;
  logic        command_hold;
  logic        sweep_active;
  logic        sweep_overdue;
  logic [11:0] sweep_due_count;
  logic [15:0] sweep_cycle_count;
  logic        bist_active;
  logic [17:0] bist_fail;

  jpm_ahb_regs u_regs (
    .clk                  (fabric_root_clk),
    .regs_clk             (regs_clk),
    .rst_n                (fabric_rst_n),
    .regs_enable          (regs_enable),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr[11:2]),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .command_sweep        (command_sweep),
    .command_bist         (command_bist),
    .command_time         (command_time),
    .command_step         (command_step),
    .command_taken        (command_taken),
    .fabric_core_reset_n  (fabric_core_reset_n),
    .fabric_core_flush_n  (fabric_core_flush_n),
    .wb_empty             (wb_empty),
    .void_event           (void_event),
    .credit_wait          (credit_wait),
    .stream_hold          (stream_hold),
    .command_hold         (command_hold),
    .fabric_core_status_n (fabric_core_status_n),
    .sweep_active         (sweep_active),
    .sweep_overdue        (sweep_overdue),
    .sweep_due_count      (sweep_due_count),
    .sweep_cycle_count    (sweep_cycle_count),
    .bist_active          (bist_active),
    .bist_fail            (bist_fail)
  );

  // ===================================================================
  // Ingest
  // ===================================================================

  logic                    record_alloc;
  logic [10:0]             record_index;
  logic                    record_close;
  logic                    record_void;
  logic                    record_space;
  logic [CREDIT_WIDTH-1:0] released_count;
  logic [8:0]              write_addr;
  logic [31:0]             write_data;
  logic [1:0]              handover_toggle;
  logic [6:0]              handed_count0;
  logic [6:0]              handed_count1;
  logic [1:0]              return_toggle;

  jpm_axis_ingest #(
    .SB_DEPTH     (SB_DEPTH),
    .CREDIT_WIDTH (CREDIT_WIDTH)
  ) u_ingest (
    .clk             (fabric_root_clk),
    .rst_n           (fabric_rst_n),
    .flush_n         (fabric_flush_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .stream_hold     (stream_hold),
    .command_hold    (command_hold),
    .wb_empty        (wb_empty),
    .void_event      (void_event),
    .credit_wait     (credit_wait),
    .record_alloc    (record_alloc),
    .record_index    (record_index),
    .record_close    (record_close),
    .record_void     (record_void),
    .record_space    (record_space),
    .released_count  (released_count),
    .write_enable    (buffer_write_enable),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .handover_toggle (handover_toggle),
    .handed_count0   (handed_count0),
    .handed_count1   (handed_count1),
    .return_toggle   (return_toggle)
  );

  // ===================================================================
  // Crossing
  // ===================================================================

  logic                    alloc_valid;
  logic [10:0]             alloc_index;
  logic                    close_valid;
  logic                    close_void;
  logic                    sweep_start;
  logic [11:0]             sweep_time;
  logic [3:0]              sweep_step;
  logic                    bist_start;
  logic [CREDIT_WIDTH-1:0] release_gray;

  jpm_cmd_cdc #(
    .CREDIT_WIDTH (CREDIT_WIDTH)
  ) u_cdc (
    .fabric_clk     (fabric_root_clk),
    .fabric_rst_n   (fabric_flush_n),
    .record_alloc   (record_alloc),
    .record_index   (record_index),
    .record_close   (record_close),
    .record_void    (record_void),
    .record_space   (record_space),
    .command_sweep  (command_sweep),
    .command_bist   (command_bist),
    .command_time   (command_time),
    .command_step   (command_step),
    .command_taken  (command_taken),
    .released_count (released_count),
    .core_clk       (core_root_clk),
    .core_rst_n     (core_flush_n),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .close_valid    (close_valid),
    .close_void     (close_void),
    .sweep_start    (sweep_start),
    .sweep_time     (sweep_time),
    .sweep_step     (sweep_step),
    .bist_start     (bist_start),
    .release_gray   (release_gray)
  );

  // ===================================================================
  // Scoreboard
  // ===================================================================

  logic [3:0]  sb_req;
  logic [8:0]  sb_addr [4];
  logic [3:0]  sb_hold;
  logic [3:0]  bank_wb_done;
  logic        drain_ready;
  logic [10:0] drain_index;
  logic        drain_void;
  logic        drain_settled;
  logic        drain_take;

  jpm_scoreboard #(
    .SB_DEPTH     (SB_DEPTH),
    .CREDIT_WIDTH (CREDIT_WIDTH)
  ) u_scoreboard (
    .clk           (scoreboard_clk),
    .rst_n         (core_flush_n),
    .clock_enable  (scoreboard_enable),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .close_valid   (close_valid),
    .close_void    (close_void),
    .release_gray  (release_gray),
    .sb_req        (sb_req),
    .sb_addr       (sb_addr),
    .sb_hold       (sb_hold),
    .wb_done       (|bank_wb_done),
    .drain_ready   (drain_ready),
    .drain_index   (drain_index),
    .drain_void    (drain_void),
    .drain_settled (drain_settled),
    .drain_take    (drain_take)
  );

  // ===================================================================
  // Drain
  // ===================================================================

  logic [8:0]   read_addr;
  logic [31:0]  buffer_a_dout [2];
  logic [31:0]  buffer_b_dout [2];
  logic [3:0]   wb_valid;
  logic [8:0]   wb_addr;
  logic [255:0] wb_data;

  jpm_drain u_drain (
    .clk             (drain_clk),
    .root_clk        (core_root_clk),
    .rst_n           (core_flush_n),
    .clock_enable    (drain_enable),
    .handover_toggle (handover_toggle),
    .handed_count0   (handed_count0),
    .handed_count1   (handed_count1),
    .return_toggle   (return_toggle),
    .drain_ready     (drain_ready),
    .drain_index     (drain_index),
    .drain_void      (drain_void),
    .drain_settled   (drain_settled),
    .drain_take      (drain_take),
    .read_enable     (buffer_read_enable),
    .read_addr       (read_addr),
    .buffer0_dout    (buffer_b_dout[0]),
    .buffer1_dout    (buffer_b_dout[1]),
    .wb_valid        (wb_valid),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data)
  );

  // ===================================================================
  // Sweep control
  // ===================================================================

  logic [11:0] ctl_time;
  logic [3:0]  ctl_step;
  logic        ctl_start;
  logic [3:0]  ctl_busy;
  logic [3:0]  ctl_due;
  logic [3:0]  ctl_overdue;

  jpm_sweep_ctrl u_sweep (
    .clk         (core_root_clk),
    .rst_n       (core_reset_n),
    .start       (sweep_start),
    .start_time  (sweep_time),
    .start_step  (sweep_step),
    .ctl_time    (ctl_time),
    .ctl_step    (ctl_step),
    .ctl_start   (ctl_start),
    .ctl_busy    (ctl_busy),
    .ctl_due     (ctl_due),
    .ctl_overdue (ctl_overdue),
    .active      (sweep_active),
    .overdue     (sweep_overdue),
    .due_count   (sweep_due_count),
    .cycle_count (sweep_cycle_count)
  );

  // ===================================================================
  // Memory BIST
  // ===================================================================

  logic        bank_bist_start;
  logic [3:0]  bank_bist_done;
  logic [15:0] bank_bist_fail;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [8:0]  a_bist_addr;
  logic [31:0] a_bist_din;
  logic        b_bist_en;
  logic        b_bist_men;
  logic [8:0]  b_bist_addr;

  jpm_mbist_ctrl u_mbist (
    .clk                 (mbist_clk),
    .root_clk            (core_root_clk),
    .rst_n               (core_reset_n),
    .clock_enable        (mbist_enable),
    .start               (bist_start),
    .bank_start          (bank_bist_start),
    .bank_done           (bank_bist_done),
    .bank_fail           (bank_bist_fail),
    .a_bist_en           (a_bist_en),
    .a_bist_men          (a_bist_men),
    .a_bist_wen          (a_bist_wen),
    .a_bist_ren          (a_bist_ren),
    .a_bist_addr         (a_bist_addr),
    .a_bist_din          (a_bist_din),
    .a_bist_clock_enable (bist_write_clock_enable),
    .buffer0_a_dout      (buffer_a_dout[0]),
    .buffer1_a_dout      (buffer_a_dout[1]),
    .b_bist_en           (b_bist_en),
    .b_bist_men          (b_bist_men),
    .b_bist_addr         (b_bist_addr),
    .b_bist_clock_enable (bist_read_clock_enable),
    .buffer0_b_dout      (buffer_b_dout[0]),
    .buffer1_b_dout      (buffer_b_dout[1]),
    .active              (bist_active),
    .fail                (bist_fail)
  );

  // ===================================================================
  // Buffers
  // ===================================================================

  // Port A is written from the fabric clock and port B read on the core
  // clock. Both BIST ports run on the core clock.
  jpm_sram_2p u_buffer0 (
    .a_clk       (buffer_write_clk[0]),
    .a_men       (buffer_write_enable[0]),
    .a_wen       (buffer_write_enable[0]),
    .a_ren       (1'b0),
    .a_addr      (write_addr),
    .a_din       (write_data),
    .a_bm        ({32{1'b1}}),
    .a_dout      (buffer_a_dout[0]),
    .a_bist_clk  (buffer_bist_write_clk[0]),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_bist_bm   ({32{1'b1}}),
    .b_clk       (buffer_read_clk[0]),
    .b_men       (buffer_read_enable[0]),
    .b_wen       (1'b0),
    .b_ren       (buffer_read_enable[0]),
    .b_addr      (read_addr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (buffer_b_dout[0]),
    .b_bist_clk  (buffer_bist_read_clk[0]),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (b_bist_men),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (32'd0),
    .b_bist_bm   (32'd0)
  );

  jpm_sram_2p u_buffer1 (
    .a_clk       (buffer_write_clk[1]),
    .a_men       (buffer_write_enable[1]),
    .a_wen       (buffer_write_enable[1]),
    .a_ren       (1'b0),
    .a_addr      (write_addr),
    .a_din       (write_data),
    .a_bm        ({32{1'b1}}),
    .a_dout      (buffer_a_dout[1]),
    .a_bist_clk  (buffer_bist_write_clk[1]),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_bist_bm   ({32{1'b1}}),
    .b_clk       (buffer_read_clk[1]),
    .b_men       (buffer_read_enable[1]),
    .b_wen       (1'b0),
    .b_ren       (buffer_read_enable[1]),
    .b_addr      (read_addr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (buffer_b_dout[1]),
    .b_bist_clk  (buffer_bist_read_clk[1]),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (b_bist_men),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (32'd0),
    .b_bist_bm   (32'd0)
  );

  // ===================================================================
  // Banks
  // ===================================================================

  // u_bank0 north-west, u_bank1 south-west, u_bank2 north-east and
  // u_bank3 south-east. Each carries scan chains 2b and 2b+1.
  jpm_bank u_bank0 (
    .clk         (core_root_clk),
    .rst_n       (core_reset_n),
    .fa_data     (fa0_data),
    .fa_valid    (fa0_valid),
    .fa_ready    (fa0_ready),
    .wb_data     (wb_data),
    .wb_addr     (wb_addr),
    .wb_valid    (wb_valid[0]),
    .wb_done     (bank_wb_done[0]),
    .sb_req      (sb_req[0]),
    .sb_addr     (sb_addr[0]),
    .sb_hold     (sb_hold[0]),
    .ctl_time    (ctl_time),
    .ctl_step    (ctl_step),
    .ctl_start   (ctl_start),
    .ctl_busy    (ctl_busy[0]),
    .ctl_overdue (ctl_overdue[0]),
    .ctl_due     (ctl_due[0]),
    .bist_start  (bank_bist_start),
    .bist_done   (bank_bist_done[0]),
    .bist_fail   (bank_bist_fail[3:0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  jpm_bank u_bank1 (
    .clk         (core_root_clk),
    .rst_n       (core_reset_n),
    .fa_data     (fa1_data),
    .fa_valid    (fa1_valid),
    .fa_ready    (fa1_ready),
    .wb_data     (wb_data),
    .wb_addr     (wb_addr),
    .wb_valid    (wb_valid[1]),
    .wb_done     (bank_wb_done[1]),
    .sb_req      (sb_req[1]),
    .sb_addr     (sb_addr[1]),
    .sb_hold     (sb_hold[1]),
    .ctl_time    (ctl_time),
    .ctl_step    (ctl_step),
    .ctl_start   (ctl_start),
    .ctl_busy    (ctl_busy[1]),
    .ctl_overdue (ctl_overdue[1]),
    .ctl_due     (ctl_due[1]),
    .bist_start  (bank_bist_start),
    .bist_done   (bank_bist_done[1]),
    .bist_fail   (bank_bist_fail[7:4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  jpm_bank u_bank2 (
    .clk         (core_root_clk),
    .rst_n       (core_reset_n),
    .fa_data     (fa2_data),
    .fa_valid    (fa2_valid),
    .fa_ready    (fa2_ready),
    .wb_data     (wb_data),
    .wb_addr     (wb_addr),
    .wb_valid    (wb_valid[2]),
    .wb_done     (bank_wb_done[2]),
    .sb_req      (sb_req[2]),
    .sb_addr     (sb_addr[2]),
    .sb_hold     (sb_hold[2]),
    .ctl_time    (ctl_time),
    .ctl_step    (ctl_step),
    .ctl_start   (ctl_start),
    .ctl_busy    (ctl_busy[2]),
    .ctl_overdue (ctl_overdue[2]),
    .ctl_due     (ctl_due[2]),
    .bist_start  (bank_bist_start),
    .bist_done   (bank_bist_done[2]),
    .bist_fail   (bank_bist_fail[11:8]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  jpm_bank u_bank3 (
    .clk         (core_root_clk),
    .rst_n       (core_reset_n),
    .fa_data     (fa3_data),
    .fa_valid    (fa3_valid),
    .fa_ready    (fa3_ready),
    .wb_data     (wb_data),
    .wb_addr     (wb_addr),
    .wb_valid    (wb_valid[3]),
    .wb_done     (bank_wb_done[3]),
    .sb_req      (sb_req[3]),
    .sb_addr     (sb_addr[3]),
    .sb_hold     (sb_hold[3]),
    .ctl_time    (ctl_time),
    .ctl_step    (ctl_step),
    .ctl_start   (ctl_start),
    .ctl_busy    (ctl_busy[3]),
    .ctl_overdue (ctl_overdue[3]),
    .ctl_due     (ctl_due[3]),
    .bist_start  (bank_bist_start),
    .bist_done   (bank_bist_done[3]),
    .bist_fail   (bank_bist_fail[15:12]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );
endmodule
