// ---------------------------------------------------------------------
// jpm_latency_pkg.sv    macro pin events gathered by the latency probes
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package jpm_latency_pkg;

  // ===================================================================
  // Events
  // ===================================================================

  typedef struct {
    real          time_ns;
    int           bank;
    logic [8:0]   address;
    logic [255:0] record;
  } bank_access_t;

  typedef struct {
    real          time_ns;
    int           buffer;
    logic [8:0]   address;
  } buffer_read_t;

  bank_access_t bank_writes [$];
  bank_access_t bank_reads  [$];
  buffer_read_t last_words  [$];
  string        probe_errors [$];
  int           probe_count = 0;

  // Words of a bank write, collected from the four macros of one edge
  bank_access_t partial_write [4];
  bit [3:0]     partial_words [4];

  // ===================================================================
  // Instance names
  // ===================================================================

  // The digit that follows key in an instance path, or -1. The macro
  // instances are found this way in the RTL's hierarchy and in a
  // flattened netlist, where the same names are kept inside escaped
  // identifiers.
  function automatic int digit_after(string path, string key);
    int last;
    last = path.len() - key.len() - 1;
    for (int start = 0; start <= last; start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        byte character;
        character = path.getc(start + key.len());
        if (character >= "0" && character <= "9")
          return int'(character - "0");
      end
    end
    return -1;
  endfunction

  function automatic void probe_error(string message);
    probe_errors.push_back(message);
  endfunction

  // ===================================================================
  // Bank macros
  // ===================================================================

  function automatic void close_partial(int bank);
    if (partial_words[bank] != 4'b0000 && partial_words[bank] != 4'b1111)
      probe_error($sformatf("bank %0d: write at %0.3f ns reached only SRAMs %b", bank, partial_write[bank].time_ns, partial_words[bank]));
    partial_words[bank] = 4'b0000;
  endfunction

  // All four macros of a bank must write one address at one edge
  function automatic void note_bank_write(int bank, int sram, real time_ns, logic [8:0] address, logic [63:0] word);
    if (partial_words[bank] != 4'b0000 && partial_write[bank].time_ns != time_ns)
      close_partial(bank);
    if (partial_words[bank] == 4'b0000) begin
      partial_write[bank].time_ns = time_ns;
      partial_write[bank].bank    = bank;
      partial_write[bank].address = address;
      partial_write[bank].record  = '0;
    end
    if (partial_write[bank].address != address)
      probe_error($sformatf("bank %0d: SRAM %0d writes address %0d while SRAM 0 writes %0d", bank, sram, address, partial_write[bank].address));
    partial_write[bank].record[64 * sram +: 64] = word;
    partial_words[bank][sram] = 1'b1;
    if (partial_words[bank] == 4'b1111) begin
      bank_writes.push_back(partial_write[bank]);
      partial_words[bank] = 4'b0000;
    end
  endfunction

  function automatic void note_bank_read(int bank, real time_ns, logic [8:0] address);
    bank_access_t access;
    access.time_ns = time_ns;
    access.bank    = bank;
    access.address = address;
    access.record  = '0;
    bank_reads.push_back(access);
  endfunction

  // ===================================================================
  // Buffer macros
  // ===================================================================

  function automatic void note_last_word(int buffer, real time_ns, logic [8:0] address);
    buffer_read_t access;
    access.time_ns = time_ns;
    access.buffer  = buffer;
    access.address = address;
    last_words.push_back(access);
  endfunction

endpackage
