# Registers whose next state the RTL patch changes. New registers are found
# by name, and the equivalence check of the patched layout proves the list.

# Held until a code at or below the release temperature
u_control_registers.throttled

# TEMP_LIMIT reads return the release temperature in bits 25:16
u_control_registers.rdata_q[16]
u_control_registers.rdata_q[17]
u_control_registers.rdata_q[18]
u_control_registers.rdata_q[19]
u_control_registers.rdata_q[20]
u_control_registers.rdata_q[21]
u_control_registers.rdata_q[22]
u_control_registers.rdata_q[23]
u_control_registers.rdata_q[24]
u_control_registers.rdata_q[25]
