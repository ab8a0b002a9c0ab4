# Trial change: spare inverter pair ahead of counter_write_mask[8]

# Pin and the net that it moves to
spare_r01_c02_inv0/A                                  _24735_
spare_r01_c02_inv0/Y                                  trial_pair_inverted
spare_r01_c02_inv1/A                                  trial_pair_inverted
spare_r01_c02_inv1/Y                                  trial_pair_restored
u_control_registers.counter_write_mask[8]$_DFFE_PP_/D trial_pair_restored
