package tc_macro_fault_pkg;

  // fault injected into one macro model; an empty target leaves every model fault-free
  string fault_target = "";
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // path as dotted names, escapes dropped; a netlist written from the layout separates with slashes
  function automatic string canonical(input string text);
    string result;
    int index;
    bit name_start;
    result = ".";
    name_start = 1'b1;
    index = 0;
    while (index < text.len()) begin
      byte character;
      character = text[index];

      // The gate-level check writes a flattened instance as one escaped name with u_ in front
      // (u_slice0.\u_u_bank1.u_macro for u_slice0.u_bank1.u_macro), so that prefix is dropped.
      if (name_start && index + 4 <= text.len() && text.substr(index, index + 3) == "u_u_") begin
        index += 2;
        name_start = 1'b0;
      end else if (character == "." || character == "/") begin
        result = {result, "."};
        name_start = 1'b1;
        index++;
      end else if (character == "\\" || character == " ") begin
        index++;
      end else begin
        result = {result, string'(character)};
        name_start = 1'b0;
        index++;
      end
    end
    return {result, "."};
  endfunction

  // the target's instance names, whole and in order, somewhere in the path
  function automatic bit is_target(input string path);
    string wanted;
    string own;
    wanted = canonical(fault_target);
    own = canonical(path);
    if (wanted == ".." || wanted.len() > own.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + wanted.len() <= own.len(); start++) begin
      if (own.substr(start, start + wanted.len() - 1) == wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
