// ============================================================================
// psb_sim_pkg.sv    Fault hooks of the macro simulation models
// ============================================================================

package psb_sim_pkg;

  typedef enum int {
    FAULT_READ,
    FAULT_COUPLING
  } fault_kind_t;

  // Every fault is off while fault_instance is empty. A read fault returns
  // fault_value on bit fault_bit of row fault_row. A coupling fault sets that
  // bit of fault_victim_row to fault_value whenever a write takes the bit of
  // fault_row from 1 to 0.
  string       fault_instance   = "";
  fault_kind_t fault_kind       = FAULT_READ;
  int          fault_row        = 0;
  int          fault_bit        = 0;
  bit          fault_value      = 1'b0;
  int          fault_victim_row = 0;

  // Reads and writes of every 128x64 macro model, by instance path
  int unsigned macro_reads  [string];
  int unsigned macro_writes [string];

endpackage
