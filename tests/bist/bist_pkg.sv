// ---------------------------------------------------------------------------
// bist_pkg.sv  Fault plan and macro access records of the BIST bench
// ---------------------------------------------------------------------------
package bist_pkg;

  // -------------------------------------------------------------------------
  // Fault classes
  // -------------------------------------------------------------------------
  typedef enum int {
    NO_FAULT,
    STUCK_0,
    STUCK_1,
    TRANSITION_UP,
    TRANSITION_DOWN,
    INVERSION_UP,
    INVERSION_DOWN,
    IDEMPOTENT_UP_0,
    IDEMPOTENT_UP_1,
    IDEMPOTENT_DOWN_0,
    IDEMPOTENT_DOWN_1,
    STATE_0_0,
    STATE_0_1,
    STATE_1_0,
    STATE_1_1,
    ADDRESS_NO_WORD,
    ADDRESS_OTHER_WORD,
    ADDRESS_TWO_WORDS
  } fault_kind_t;

  typedef struct {
    string       macro;
    fault_kind_t kind;
    string       kind_name;
    int          address;
    int          bit_index;
    int          aggressor_address;
    int          aggressor_bit;
  } fault_t;

  function automatic fault_kind_t kind_of(string name);
    case (name)
      "stuck_0":            return STUCK_0;
      "stuck_1":            return STUCK_1;
      "transition_up":      return TRANSITION_UP;
      "transition_down":    return TRANSITION_DOWN;
      "inversion_up":       return INVERSION_UP;
      "inversion_down":     return INVERSION_DOWN;
      "idempotent_up_0":    return IDEMPOTENT_UP_0;
      "idempotent_up_1":    return IDEMPOTENT_UP_1;
      "idempotent_down_0":  return IDEMPOTENT_DOWN_0;
      "idempotent_down_1":  return IDEMPOTENT_DOWN_1;
      "state_0_0":          return STATE_0_0;
      "state_0_1":          return STATE_0_1;
      "state_1_0":          return STATE_1_0;
      "state_1_1":          return STATE_1_1;
      "address_no_word":    return ADDRESS_NO_WORD;
      "address_other_word": return ADDRESS_OTHER_WORD;
      "address_two_words":  return ADDRESS_TWO_WORDS;
      default:              return NO_FAULT;
    endcase
  endfunction

  function automatic bit is_coupling(fault_kind_t kind);
    return kind >= INVERSION_UP && kind <= STATE_1_1;
  endfunction

  function automatic bit is_address(fault_kind_t kind);
    return kind >= ADDRESS_NO_WORD;
  endfunction

  // -------------------------------------------------------------------------
  // Instance paths
  // -------------------------------------------------------------------------
  // Netlists name flattened instances with escaped identifiers, which the
  // simulator prints with their backslashes, so paths are compared without
  // them and with every hierarchy divider as a dot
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
    if (ending.len() > path.len()) begin
      return 0;
    end
    if (path.substr(path.len() - ending.len(), path.len() - 1) != ending) begin
      return 0;
    end
    return ending.len() == path.len() || path[path.len() - ending.len() - 1] == ".";
  endfunction

  // The path of the module that holds this instance
  function automatic string parent_path(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

  // -------------------------------------------------------------------------
  // Fault plan
  // -------------------------------------------------------------------------
  // +bist_faults=FILE names the plan and +bist_run=NAME the run; without
  // them no fault is planted. A plan line holds run, macro, class, address,
  // bit, aggressor address and aggressor bit.
  fault_t plan[$];
  bit     plan_read = 0;
  string  run_name  = "";
  int     planted   = 0;
  string  planted_macros[$];

  function automatic void read_plan();
    string file_name;
    string line;
    string run_field;
    string macro_field;
    string kind_field;
    int    file;
    int    fields;
    fault_t fault;

    if (plan_read) begin
      return;
    end
    plan_read = 1;
    if (!$value$plusargs("bist_run=%s", run_name)) begin
      return;
    end
    if (!$value$plusargs("bist_faults=%s", file_name)) begin
      $fatal(1, "FAIL bist: +bist_run=%s without +bist_faults", run_name);
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "FAIL bist: the fault plan %s cannot be read", file_name);
    end
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%s %s %s %d %d %d %d", run_field, macro_field, kind_field,
                       fault.address, fault.bit_index, fault.aggressor_address, fault.aggressor_bit);
      if (fields < 1 || run_field[0] == "#" || run_field != run_name) begin
        continue;
      end
      if (fields != 7 || kind_of(kind_field) == NO_FAULT) begin
        $fatal(1, "FAIL bist: bad fault plan line: %s", line);
      end
      fault.macro     = macro_field;
      fault.kind      = kind_of(kind_field);
      fault.kind_name = kind_field;
      plan.push_back(fault);
    end
    $fclose(file);
    if (plan.size() == 0) begin
      $fatal(1, "FAIL bist: the fault plan %s has no line for run %s", file_name, run_name);
    end
  endfunction

  function automatic string describe(fault_t fault);
    if (is_coupling(fault.kind)) begin
      return $sformatf("word %0d bit %0d, aggressor word %0d bit %0d", fault.address, fault.bit_index,
                       fault.aggressor_address, fault.aggressor_bit);
    end
    if (fault.kind == ADDRESS_NO_WORD) begin
      return $sformatf("word %0d", fault.address);
    end
    if (is_address(fault.kind)) begin
      return $sformatf("word %0d, other word %0d", fault.address, fault.aggressor_address);
    end
    return $sformatf("word %0d bit %0d", fault.address, fault.bit_index);
  endfunction

  // The fault planned for the macro at this path, if any
  function automatic bit fault_for(string macro_path, output fault_t found);
    read_plan();
    foreach (plan[index]) begin
      if (ends_with(plain_path(macro_path), plan[index].macro)) begin
        found = plan[index];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void note_planted(string macro_path);
    planted++;
    planted_macros.push_back(plain_path(macro_path));
  endfunction

  // -------------------------------------------------------------------------
  // Macro accesses
  // -------------------------------------------------------------------------
  // Each monitor counts the accesses of its macro while `counting` is set,
  // and the cycles of its clock from the first access to the last
  typedef struct {
    string   path;
    string   macro_type;
    int      words;
    longint  reads;
    longint  writes;
    longint  unknown;
    longint  first_cycle;
    longint  last_cycle;
    realtime first_ns;
    realtime last_ns;
  } access_record_t;

  bit             counting = 0;
  access_record_t accesses[$];

  function automatic int add_monitor(string path, string macro_type, int words);
    access_record_t record;
    record.path        = plain_path(path);
    record.macro_type  = macro_type;
    record.words       = words;
    record.reads       = 0;
    record.writes      = 0;
    record.unknown     = 0;
    record.first_cycle = -1;
    record.last_cycle  = -1;
    record.first_ns    = 0.0;
    record.last_ns     = 0.0;
    accesses.push_back(record);
    return accesses.size() - 1;
  endfunction

endpackage
