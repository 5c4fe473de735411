package kvsu_netlist_pkg;

  typedef struct {
    realtime when;
    int      partition;
    int      subbank;
    bit      high;
    bit      write;
    int      row;
    logic [127:0] data;
  } macro_event_t;

  // macro activity, as the macro models see it at their clock edges
  int unsigned  enabled_edges = 0;
  macro_event_t events[$];

  // the digit that follows a name in a hierarchical path, or -1
  function automatic int index_after(string path, string name);
    for (int start = 0; start + name.len() < path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) begin
        byte digit = path[start + name.len()];
        if (digit >= "0" && digit <= "9") begin
          return digit - "0";
        end
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string name);
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a beat half that names its own macro and row
  function automatic logic [127:0] fill_word(int partition, int subbank, bit high, int row);
    logic [31:0] word;
    word = {8'hb0 | 8'(partition), 4'(subbank), 4'(high), 8'h5a, 8'(row)};
    return {4{word}};
  endfunction

endpackage
