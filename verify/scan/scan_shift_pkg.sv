// Counts of the memory monitors, read by the scan shift testbench
package scan_shift_pkg;

  int memories;
  int memory_edges;
  int memory_selects;

endpackage
