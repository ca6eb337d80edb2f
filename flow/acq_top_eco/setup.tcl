# ECO settings of release 1.1, on top of the release 1.0 top's views and settings

source flow/acq_top/setup.tcl

# Registers whose next state the RTL patch changes. Registers that only the
# patched netlist has are found by name and need no entry. Equivalence of the
# final netlist with the patched synthesis proves that nothing else changed.
set eco_changed_registers {
  u_regs/resp_data[20] u_regs/resp_data[21] u_regs/resp_data[22] u_regs/resp_data[23]
  u_regs/resp_data[24] u_regs/resp_data[25] u_regs/resp_data[26] u_regs/resp_data[27]
  u_regs/resp_data[28] u_regs/resp_data[29] u_regs/resp_data[30] u_regs/resp_data[31]
  u_detect/addend1[*] u_detect/addend2[*]
}
