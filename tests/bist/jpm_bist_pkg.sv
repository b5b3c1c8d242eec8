// ---------------------------------------------------------------------
// jpm_bist_pkg.sv    macro table of the BIST probes and bench
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package jpm_bist_pkg;

  // ===================================================================
  // Macros
  // ===================================================================

  // Numbered as the bits of BIST_RESULT: 4b+k for SRAM k of bank b,
  // then 16 and 17 for the two buffers
  localparam int MACROS      = 18;
  localparam int WORDS       = 512;
  localparam int MARCH_OPS   = 5 * WORDS;

  int    probe_count              = 0;
  string probe_path    [MACROS];
  int    bist_writes   [MACROS];
  int    bist_reads    [MACROS];
  int    port_b_reads  [MACROS];
  string probe_errors  [$];

  function automatic string macro_name(int macro);
    if (macro < 16)
      return $sformatf("u_bank%0d.u_sram%0d", macro / 4, macro % 4);
    return $sformatf("u_buffer%0d", macro - 16);
  endfunction

  // ===================================================================
  // Instance paths
  // ===================================================================

  // The digit that follows key in a path, or -1. The macros keep their
  // RTL names inside the escaped identifiers of a flattened netlist.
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

  function automatic int macro_of(string path, bit buffer);
    int bank;
    int sram;
    int number;
    if (buffer) begin
      number = digit_after(path, "u_buffer");
      return (number == 0 || number == 1) ? 16 + number : -1;
    end
    bank = digit_after(path, "u_bank");
    sram = digit_after(path, "u_sram");
    if (bank < 0 || bank > 3 || sram < 0 || sram > 3)
      return -1;
    return 4 * bank + sram;
  endfunction

  function automatic int probe_register(string path, bit buffer);
    int macro;
    macro = macro_of(path, buffer);
    if (macro < 0) begin
      probe_errors.push_back($sformatf("no macro number in %s", path));
    end else if (probe_path[macro] != "") begin
      probe_errors.push_back($sformatf("%s and %s both map to %s", probe_path[macro], path, macro_name(macro)));
      macro = -1;
    end else begin
      probe_path[macro] = path;
      probe_count++;
    end
    return macro;
  endfunction

  // ===================================================================
  // Fault
  // ===================================================================

  // +bist_fault=NAME sticks bit +bist_fault_bit of that macro's A_DOUT
  // at +bist_fault_value
  function automatic bit fault_here(int macro, int bit_index, output logic value);
    string name;
    int    fault_bit;
    int    fault_value;
    value = 1'b1;
    if (macro < 0 || !$value$plusargs("bist_fault=%s", name) || name != macro_name(macro))
      return 1'b0;
    if (!$value$plusargs("bist_fault_bit=%d", fault_bit))
      fault_bit = 0;
    if ($value$plusargs("bist_fault_value=%d", fault_value))
      value = fault_value[0];
    return fault_bit == bit_index;
  endfunction

endpackage
