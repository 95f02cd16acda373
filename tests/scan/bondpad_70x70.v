// the kit has no model of its bond pad, which a netlist written without -remove_cells keeps
module bondpad_70x70 (
  inout wire pad
);
endmodule
