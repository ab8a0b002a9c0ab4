# Release 2.2: functional fixes on 2.1's spare cells
# Mapped by scripts/eco_map.py from eco/gates/id_revision.v, eco/gates/spill_choice_settle.v, eco/gates/temp_limit_release_zero.v

# id_revision
spare_r00_c03_nand0/A                                   _24324_
spare_r00_c03_nand0/B                                   _04690_
spare_r00_c03_nand0/Y                                   id_revision_id_address_n
spare_r00_c03_nor0/A                                    id_revision_id_address_n
spare_r00_c03_nor0/B                                    _28392_
spare_r00_c03_nor0/Y                                    id_revision_id_read
spare_throttle_2_inv2/A                                 _35367_
spare_throttle_2_inv2/Y                                 id_revision_read_data_0_n
spare_throttle_2_nor0/A                                 id_revision_read_data_0_n
spare_throttle_2_nor0/B                                 id_revision_id_read
spare_throttle_2_nor0/Y                                 id_revision_read_data_0_revised
spare_throttle_2_aoi1/A1                                _31800_
spare_throttle_2_aoi1/A2                                _31800_
spare_throttle_2_aoi1/B1                                id_revision_id_read
spare_throttle_2_aoi1/B2                                net3690
spare_throttle_2_aoi1/Y                                 id_revision_read_data_1_revised_n
spare_throttle_2_inv1/A                                 id_revision_read_data_1_revised_n
spare_throttle_2_inv1/Y                                 id_revision_read_data_1_revised
u_control_registers.rdata_q[0]$_SDFFE_PP0P_/D           id_revision_read_data_0_revised
u_control_registers.rdata_q[1]$_SDFFE_PP0P_/D           id_revision_read_data_1_revised

# spill_choice_settle
spare_r03_c08_nor0/A                                    _25642_
spare_r03_c08_nor0/B                                    _27541_
spare_r03_c08_nor0/Y                                    spill_choice_settle_scan_ending
spare_r03_c08_nand0/A                                   spill_choice_settle_scan_ending
spare_r03_c08_nand0/B                                   net9384
spare_r03_c08_nand0/Y                                   spill_choice_settle_settle_entry_n
spare_r02_c07_nand0/A                                   _27056_
spare_r02_c07_nand0/B                                   spill_choice_settle_settle_entry_n
spare_r02_c07_nand0/Y                                   spill_choice_settle_state_2_other
spare_r02_c07_nor0/A                                    _09665_
spare_r02_c07_nor0/B                                    _09664_
spare_r02_c07_nor0/Y                                    spill_choice_settle_state_high
spare_r02_c07_aoi0/A1                                   spill_choice_settle_state_high
spare_r02_c07_aoi0/A2                                   _09663_
spare_r02_c07_aoi0/B1                                   _38934_
spare_r02_c07_aoi0/B2                                   _38934_
spare_r02_c07_aoi0/Y                                    spill_choice_settle_settled_n
spare_r02_c07_inv1/A                                    spill_choice_settle_settled_n
spare_r02_c07_inv1/Y                                    spill_choice_settle_state_1_settled
spare_r02_c08_nand0/A                                   _09663_
spare_r02_c08_nand0/B                                   _18901_
spare_r02_c08_nand0/Y                                   spill_choice_settle_hold_best_n
spare_r02_c08_nor0/A                                    _09664_
spare_r02_c08_nor0/B                                    spill_choice_settle_hold_best_n
spare_r02_c08_nor0/Y                                    spill_choice_settle_hold_best
_74331_/C                                               spill_choice_settle_state_2_other
_76327_/B2                                              spill_choice_settle_state_1_settled
_63123_/C                                               spill_choice_settle_hold_best
_63124_/C                                               spill_choice_settle_hold_best
_63125_/C                                               spill_choice_settle_hold_best
_63126_/C                                               spill_choice_settle_hold_best

# temp_limit_release_zero
spare_throttle_1_nor1/A                                 _15098_
spare_throttle_1_nor1/B                                 _15099_
spare_throttle_1_nor1/Y                                 temp_limit_release_zero_pair_zero_0
spare_throttle_1_nor0/A                                 _15100_
spare_throttle_1_nor0/B                                 _15101_
spare_throttle_1_nor0/Y                                 temp_limit_release_zero_pair_zero_1
spare_throttle_3_nor1/A                                 _15102_
spare_throttle_3_nor1/B                                 _15103_
spare_throttle_3_nor1/Y                                 temp_limit_release_zero_pair_zero_2
spare_r01_c04_nor0/A                                    _15104_
spare_r01_c04_nor0/B                                    _15105_
spare_r01_c04_nor0/Y                                    temp_limit_release_zero_pair_zero_3
spare_throttle_2_nor1/A                                 _17877_
spare_throttle_2_nor1/B                                 _17878_
spare_throttle_2_nor1/Y                                 temp_limit_release_zero_pair_zero_4
spare_throttle_1_nand0/A                                temp_limit_release_zero_pair_zero_0
spare_throttle_1_nand0/B                                temp_limit_release_zero_pair_zero_1
spare_throttle_1_nand0/Y                                temp_limit_release_zero_low_pairs_nonzero
spare_throttle_3_nand0/A                                temp_limit_release_zero_pair_zero_2
spare_throttle_3_nand0/B                                temp_limit_release_zero_pair_zero_3
spare_throttle_3_nand0/Y                                temp_limit_release_zero_middle_pairs_nonzero
spare_throttle_3_nor0/A                                 temp_limit_release_zero_low_pairs_nonzero
spare_throttle_3_nor0/B                                 temp_limit_release_zero_middle_pairs_nonzero
spare_throttle_3_nor0/Y                                 temp_limit_release_zero_four_pairs_zero
spare_throttle_2_nand0/A                                temp_limit_release_zero_four_pairs_zero
spare_throttle_2_nand0/B                                temp_limit_release_zero_pair_zero_4
spare_throttle_2_nand0/Y                                temp_limit_release_zero_release_nonzero
spare_r01_c04_inv0/A                                    temp_limit_release_zero_release_nonzero
spare_r01_c04_inv0/Y                                    temp_limit_release_zero_release_is_zero
spare_r01_c04_dff0/D                                    temp_limit_release_zero_release_is_zero
spare_r01_c04_dff0/QN                                   temp_limit_release_zero_release_zero_n
spare_r01_c04_dff0/SI                                   _04563_
spare_r01_c04_dff0/SE                                   net11409
u_control_registers.g_counter[4].count[2]$_SDFF_PP0_/SI temp_limit_release_zero_release_zero_n
spare_throttle_3_inv3/A                                 temp_limit_release_zero_release_zero_n
spare_throttle_3_inv3/Y                                 temp_limit_release_zero_low_select
spare_throttle_3_inv2/A                                 temp_limit_release_zero_release_zero_n
spare_throttle_3_inv2/Y                                 temp_limit_release_zero_high_select
spare_throttle_1_aoi2/A1                                temp_limit_release_zero_low_select
spare_throttle_1_aoi2/A2                                _15088_
spare_throttle_1_aoi2/B1                                _15098_
spare_throttle_1_aoi2/B2                                _15098_
spare_throttle_1_aoi2/Y                                 temp_limit_release_zero_effective_release_n_0
spare_throttle_1_aoi0/A1                                temp_limit_release_zero_low_select
spare_throttle_1_aoi0/A2                                _15089_
spare_throttle_1_aoi0/B1                                _15099_
spare_throttle_1_aoi0/B2                                _15099_
spare_throttle_1_aoi0/Y                                 temp_limit_release_zero_effective_release_n_1
spare_r00_c04_aoi0/A1                                   temp_limit_release_zero_low_select
spare_r00_c04_aoi0/A2                                   _15090_
spare_r00_c04_aoi0/B1                                   _15100_
spare_r00_c04_aoi0/B2                                   _15100_
spare_r00_c04_aoi0/Y                                    temp_limit_release_zero_effective_release_n_2
spare_throttle_1_aoi1/A1                                temp_limit_release_zero_low_select
spare_throttle_1_aoi1/A2                                _15091_
spare_throttle_1_aoi1/B1                                _15101_
spare_throttle_1_aoi1/B2                                _15101_
spare_throttle_1_aoi1/Y                                 temp_limit_release_zero_effective_release_n_3
spare_throttle_3_aoi1/A1                                temp_limit_release_zero_low_select
spare_throttle_3_aoi1/A2                                _15092_
spare_throttle_3_aoi1/B1                                _15102_
spare_throttle_3_aoi1/B2                                _15102_
spare_throttle_3_aoi1/Y                                 temp_limit_release_zero_effective_release_n_4
spare_throttle_2_aoi0/A1                                temp_limit_release_zero_high_select
spare_throttle_2_aoi0/A2                                _15093_
spare_throttle_2_aoi0/B1                                _15103_
spare_throttle_2_aoi0/B2                                _15103_
spare_throttle_2_aoi0/Y                                 temp_limit_release_zero_effective_release_n_5
spare_throttle_2_aoi2/A1                                temp_limit_release_zero_high_select
spare_throttle_2_aoi2/A2                                _15094_
spare_throttle_2_aoi2/B1                                _15104_
spare_throttle_2_aoi2/B2                                _15104_
spare_throttle_2_aoi2/Y                                 temp_limit_release_zero_effective_release_n_6
spare_r00_c03_aoi0/A1                                   temp_limit_release_zero_high_select
spare_r00_c03_aoi0/A2                                   _15095_
spare_r00_c03_aoi0/B1                                   _15105_
spare_r00_c03_aoi0/B2                                   _15105_
spare_r00_c03_aoi0/Y                                    temp_limit_release_zero_effective_release_n_7
spare_throttle_3_aoi2/A1                                temp_limit_release_zero_high_select
spare_throttle_3_aoi2/A2                                _15096_
spare_throttle_3_aoi2/B1                                _17877_
spare_throttle_3_aoi2/B2                                _17877_
spare_throttle_3_aoi2/Y                                 temp_limit_release_zero_effective_release_n_8
spare_throttle_3_aoi0/A1                                temp_limit_release_zero_high_select
spare_throttle_3_aoi0/A2                                _15097_
spare_throttle_3_aoi0/B1                                _17878_
spare_throttle_3_aoi0/B2                                _17878_
spare_throttle_3_aoi0/Y                                 temp_limit_release_zero_effective_release_n_9
spare_r01_c04_xor0/A                                    temp_limit_release_zero_release_zero_n
spare_r01_c04_xor0/B                                    temp_limit_release_zero_release_nonzero
spare_r01_c04_xor0/Y                                    temp_limit_release_zero_select_changing
spare_r01_c05_nand0/A                                   temp_limit_release_zero_select_changing
spare_r01_c05_nand0/B                                   net7882
spare_r01_c05_nand0/Y                                   temp_limit_release_zero_take_next
spare_r01_c05_inv1/A                                    temp_limit_release_zero_take_next
spare_r01_c05_inv1/Y                                    temp_limit_release_zero_hold
spare_r01_c05_aoi0/A1                                   temp_limit_release_zero_take_next
spare_r01_c05_aoi0/A2                                   _34705_
spare_r01_c05_aoi0/B1                                   temp_limit_release_zero_hold
spare_r01_c05_aoi0/B2                                   _13913_
spare_r01_c05_aoi0/Y                                    temp_limit_release_zero_held_n
spare_r01_c05_inv0/A                                    temp_limit_release_zero_held_n
spare_r01_c05_inv0/Y                                    temp_limit_release_zero_throttle_next_held
_64997_/A2                                              temp_limit_release_zero_effective_release_n_0
_64997_/A3                                              temp_limit_release_zero_effective_release_n_0
_64997_/B1                                              temp_limit_release_zero_effective_release_n_1
_64999_/A3                                              temp_limit_release_zero_effective_release_n_1
_64998_/A2                                              temp_limit_release_zero_effective_release_n_2
_64998_/A3                                              temp_limit_release_zero_effective_release_n_2
_64999_/B3                                              temp_limit_release_zero_effective_release_n_2
_64998_/B1                                              temp_limit_release_zero_effective_release_n_3
_65001_/A3                                              temp_limit_release_zero_effective_release_n_3
_65000_/B1                                              temp_limit_release_zero_effective_release_n_4
_65001_/B3                                              temp_limit_release_zero_effective_release_n_4
_65000_/A2                                              temp_limit_release_zero_effective_release_n_5
_65000_/A3                                              temp_limit_release_zero_effective_release_n_5
_65003_/B3                                              temp_limit_release_zero_effective_release_n_5
_65002_/B1                                              temp_limit_release_zero_effective_release_n_6
_65003_/A3                                              temp_limit_release_zero_effective_release_n_6
_65002_/A2                                              temp_limit_release_zero_effective_release_n_7
_65002_/A3                                              temp_limit_release_zero_effective_release_n_7
_65005_/B3                                              temp_limit_release_zero_effective_release_n_7
_65004_/B1                                              temp_limit_release_zero_effective_release_n_8
_65005_/A3                                              temp_limit_release_zero_effective_release_n_8
_65004_/A2                                              temp_limit_release_zero_effective_release_n_9
_65004_/A3                                              temp_limit_release_zero_effective_release_n_9
_65006_/A2                                              temp_limit_release_zero_effective_release_n_9
u_control_registers.throttled$_SDFFE_PP0P_/D            temp_limit_release_zero_throttle_next_held
