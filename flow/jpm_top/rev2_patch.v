// ---------------------------------------------------------------------
// rev2_patch.v    release 1.1 logic added to the routed top
// ---------------------------------------------------------------------

// Every input is a register output or an input port of release 1.0's
// top, and every output drives a new register or replaces a read data
// bit ahead of its port buffer (rev2_edit.tcl). The logic follows the
// register file and the ingest of release 1.1.
module jpm_top_rev2_patch (
  // Register file
  input  wire       data_valid,
  input  wire       data_write,
  input  wire       response_data_n,
  input  wire [9:0] data_addr,
  input  wire       hwdata_clear,
  input  wire       credit_stall,

  // Ingest
  input  wire       framing,
  input  wire       tvalid,
  input  wire [7:0] alloc_count,
  input  wire [7:0] release_gray,

  // Read data bits 0, 1 and 8 of release 1.0
  input  wire [2:0] read_old,

  output wire       credit_stall_next,
  output wire [2:0] read_new
);

  // Credit count on the fabric side
  wire [7:0] released_count;
  wire [7:0] credits_used;
  wire       credit_wait;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_released
      assign released_count[bit_index] = ^release_gray[7:bit_index];
    end
  endgenerate

  assign credits_used = alloc_count - released_count;
  assign credit_wait  = ~framing & tvalid & (credits_used >= 8'd96);

  // Sticky flag, set before clear
  wire clear;

  // The data response's one-hot bit resets to 1, so synthesis keeps its
  // inverse in a flop that resets to 0
  assign clear             = data_valid & data_write & ~response_data_n & (data_addr == 10'h003) & hwdata_clear;
  assign credit_stall_next = credit_wait | (credit_stall & ~clear);

  // Read data: STATUS bit 8, and ID 0x4A504D02 in place of 0x4A504D01
  wire read_id;
  wire read_status;

  assign read_id     = data_valid & ~data_write & (data_addr == 10'h000);
  assign read_status = data_valid & ~data_write & (data_addr == 10'h002);

  assign read_new[0] = read_old[0] & ~read_id;
  assign read_new[1] = read_old[1] | read_id;
  assign read_new[2] = read_old[2] | (read_status & credit_stall);

endmodule
