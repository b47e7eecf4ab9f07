// ---------------------------------------------------------------------------
// fakeram7_2048x39.sv  Simulation model of the fakeram7_2048x39 macro
// ---------------------------------------------------------------------------
module fakeram7_2048x39 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [10:0]   addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];

  // -------------------------------------------------------------------------
  // Planted fault
  // -------------------------------------------------------------------------
  // +mbist_fault_macro=PATH plants one slow rising cell (transition_up_slow)
  // in the model whose own path ends in PATH, at +mbist_fault_word and
  // +mbist_fault_bit. A write of 1 leaves that cell at 0 unless the cell was
  // also written with 1 in the cycle before, so it rises only on the second
  // of two back-to-back writes of 1.
  bit    fault_on = 0;
  int    fault_word = 0;
  int    fault_bit = 0;
  bit    rise_written = 0;
  string fault_macro = "";
  string own_path = "";

  // Netlists name flattened instances with escaped identifiers, so paths are
  // compared without backslashes and spaces, with every divider as a dot
  function automatic string plain_path(string path);
    string result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "/") begin
        result = {result, "."};
      end else if (path[index] != "\\" && path[index] != " ") begin
        result = {result, string'(path[index])};
      end
    end
    return result;
  endfunction

  function automatic bit ends_with(string path, string ending);
    if (ending.len() == 0 || ending.len() > path.len()) begin
      return 0;
    end
    if (path.substr(path.len() - ending.len(), path.len() - 1) != ending) begin
      return 0;
    end
    return ending.len() == path.len() || path[path.len() - ending.len() - 1] == ".";
  endfunction

  initial begin
    own_path = plain_path($sformatf("%m"));
    if ($value$plusargs("mbist_fault_macro=%s", fault_macro) && ends_with(own_path, plain_path(fault_macro))) begin
      if (!$value$plusargs("mbist_fault_word=%d", fault_word) || !$value$plusargs("mbist_fault_bit=%d", fault_bit)
          || fault_word < 0 || fault_word >= 2048 || fault_bit < 0 || fault_bit >= 39) begin
        $fatal(1, "BENCH FAIL: the fault in %s needs +mbist_fault_word below 2048 and +mbist_fault_bit below 39", own_path);
      end
      fault_on = 1;
      $display("planted transition_up_slow in %s: word %0d bit %0d", own_path, fault_word, fault_bit);
    end
  end

  function automatic logic [38:0] with_bit(logic [38:0] word, int index, logic value);
    word[index] = value;
    return word;
  endfunction

  // -------------------------------------------------------------------------
  // Access
  // -------------------------------------------------------------------------
  // Read before write; read data is undefined after a cycle without enable.
  // The fault is applied after the fault-free write, so that its assignment
  // takes precedence.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end

    if (fault_on) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && addr_in == 11'(fault_word) && !rise_written
          && memory[fault_word][fault_bit] === 1'b0 && wd_in[fault_bit] === 1'b1) begin
        memory[fault_word] <= with_bit(wd_in, fault_bit, 1'b0);
      end
      rise_written <= ce_in === 1'b1 && we_in === 1'b1 && addr_in == 11'(fault_word) && wd_in[fault_bit] === 1'b1;
    end
  end

endmodule
