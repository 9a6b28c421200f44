package ulsc_fault_pkg;

  // FAULT TABLE
  // A fault is a stuck bit in one word of every macro model whose instance path contains the
  // given fragment. The models compare the table's generation with their own copy and rebuild
  // their per-address masks when it changes.
  int unsigned generation = 0;
  string fault_fragment [$];
  int fault_address [$];
  int fault_bit [$];
  bit fault_value [$];

  // MODEL REGISTRY
  string model_paths [$];

  // TABLE PRELOAD
  // Every lane table model copies this image into its contents when the generation changes, as
  // the ring writes of the same entries would have left them.
  int unsigned table_generation = 0;
  logic [31:0] table_image [256];

  // A gate-level netlist names a macro by one escaped identifier of the flattened hierarchy
  // ("\u_buffers/u_buf[1].u_bank[1].u_sram/u_ram "), so a path is compared with '/' read as '.'
  // and without the escape and its closing space. The sign-off's flattened netlist prefixes such
  // a name with "u_" ("u_u_buffers.u_buf[1]..."), so a level of the path also matches a level of
  // the fragment with that prefix added.
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") result = {result, "."};
      else if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  function automatic void split_levels(string path, ref string levels [$]);
    int start;
    levels.delete();
    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        if (i > start) levels.push_back(path.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic bit path_contains(string raw_path, string fragment);
    string path_levels [$];
    string fragment_levels [$];
    bit found;
    split_levels(plain_path(raw_path), path_levels);
    split_levels(fragment, fragment_levels);
    if (fragment_levels.size() == 0 || fragment_levels.size() > path_levels.size()) return 0;
    for (int start = 0; start + fragment_levels.size() <= path_levels.size(); start++) begin
      found = 1;
      foreach (fragment_levels[k]) begin
        if (path_levels[start + k] != fragment_levels[k] && path_levels[start + k] != {"u_", fragment_levels[k]}) begin
          found = 0;
          break;
        end
      end
      if (found) return 1;
    end
    return 0;
  endfunction

  function automatic int count_models(string fragment);
    int count;
    count = 0;
    foreach (model_paths[i]) begin
      if (path_contains(model_paths[i], fragment)) count++;
    end
    return count;
  endfunction

  function automatic void register_model(string path);
    model_paths.push_back(path);
  endfunction

  function automatic void add_fault(string fragment, int address, int bit_index, bit value);
    fault_fragment.push_back(fragment);
    fault_address.push_back(address);
    fault_bit.push_back(bit_index);
    fault_value.push_back(value);
    generation++;
  endfunction

  function automatic void preload_table();
    table_generation++;
  endfunction

  function automatic void clear_faults();
    fault_fragment.delete();
    fault_address.delete();
    fault_bit.delete();
    fault_value.delete();
    generation++;
  endfunction

endpackage
