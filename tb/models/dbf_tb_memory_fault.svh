// Faults that the testbench places in the memory models
`ifndef DBF_TB_MEMORY_FAULT_SVH
`define DBF_TB_MEMORY_FAULT_SVH

// Every model includes this file by its path from the project's root, where each of our
// simulations is built, and the guard keeps one copy of the package in a compilation of
// any subset of the models. Each model registers its own path at time 0, and the
// testbench picks a model by the instance name of the BIST description, which uses /
// where the RTL has a level of hierarchy.
`ifndef SYNTHESIS

package dbf_tb_memory_fault;

  string         instances [$];
  int            read_target = -1;
  int            write_target = -1;
  logic [255:0]  stuck_mask = '0;
  logic [255:0]  stuck_value = '0;
  bit            write_through = 0;

  function automatic int add(input string path);
    instances.push_back(path);
    return instances.size() - 1;
  endfunction

  function automatic string dotted(input string name);
    string result;
    result = name;
    for (int i = 0; i < result.len(); i++)
      if (result[i] == "/")
        result[i] = ".";
    return result;
  endfunction

  // Index of the one model whose path ends in the name, -1 for none, -2 for several.
  // The name is matched at the end of the path alone, because a flattened netlist can
  // prefix the first level (u_u_part0 for u_part0).
  function automatic int find(input string name);
    string tail;
    string path;
    int found;
    tail = dotted(name);
    found = -1;
    foreach (instances[i]) begin
      path = dotted(instances[i]);
      if (path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail) begin
        if (found != -1)
          return -2;
        found = i;
      end
    end
    return found;
  endfunction

  // One bit stuck on the read data or on the data written
  function automatic void place(input int index, input bit write_port, input int position, input bit value);
    read_target = write_port ? -1 : index;
    write_target = write_port ? index : -1;
    stuck_mask = 256'd1 << position;
    stuck_value = 256'(value) << position;
  endfunction

  function automatic void clear();
    read_target = -1;
    write_target = -1;
    stuck_mask = '0;
    stuck_value = '0;
    write_through = 0;
  endfunction

  function automatic logic [255:0] stuck(input logic [255:0] word);
    return (word & ~stuck_mask) | (stuck_value & stuck_mask);
  endfunction

endpackage

// Port data of a model, with the stuck bit where the testbench placed it. With
// write_through set, a two-port model's read of the word that its write port writes in the
// same cycle returns the new word instead of the old one.
`define DBF_TB_MEMORY_FAULT_HOOK(BITS) \
  int fault_index; \
  initial fault_index = dbf_tb_memory_fault::add($sformatf("%m")); \
  function automatic logic [BITS-1:0] port_word(input bit write_port, input logic [BITS-1:0] word); \
    if (fault_index != (write_port ? dbf_tb_memory_fault::write_target : dbf_tb_memory_fault::read_target)) \
      return word; \
    return BITS'(dbf_tb_memory_fault::stuck(256'(word))); \
  endfunction \
  function automatic logic [BITS-1:0] read_word(input bit same_word, input logic [BITS-1:0] stored, \
                                                input logic [BITS-1:0] written); \
    if (same_word && dbf_tb_memory_fault::write_through) \
      return written; \
    return stored; \
  endfunction

`else

// Yosys reads the models for their ports (make bist-description). It can parse neither
// the package's variables nor a return statement, so it gets the port data unchanged.
`define DBF_TB_MEMORY_FAULT_HOOK(BITS) \
  function automatic logic [BITS-1:0] port_word(input bit write_port, input logic [BITS-1:0] word); \
    port_word = word; \
  endfunction \
  function automatic logic [BITS-1:0] read_word(input bit same_word, input logic [BITS-1:0] stored, \
                                                input logic [BITS-1:0] written); \
    read_word = stored; \
  endfunction

`endif
`endif
