package tc_macro_fault_pkg;

  // fault injected into one macro model; an empty target leaves every model fault-free
  string fault_target = "";
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // instance paths compared without separators, so RTL and flattened netlists match alike
  function automatic string squeeze(input string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      character = text[index];
      if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") || (character >= "0" && character <= "9")) begin
        result = {result, string'(character)};
      end
    end
    return result;
  endfunction

  function automatic bit is_target(input string path);
    string wanted;
    string own;
    wanted = squeeze(fault_target);
    own = squeeze(path);
    if (wanted.len() == 0 || wanted.len() > own.len()) begin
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
