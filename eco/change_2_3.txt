# Release 2.3: the spill hold on 2.2's spare cells
# Mapped by scripts/eco_map.py from eco/gates_2_3/spill_hold_on_move.v

# spill_hold_on_move
spare_r01_c08_nand0/A                           _21306_
spare_r01_c08_nand0/B                           _21307_
spare_r01_c08_nand0/Y                           spill_hold_on_move_both_n
spare_r01_c08_aoi0/A1                           _08029_
spare_r01_c08_aoi0/A2                           spill_hold_on_move_both_n
spare_r01_c08_aoi0/B1                           _10426_
spare_r01_c08_aoi0/B2                           _10427_
spare_r01_c08_aoi0/Y                            spill_hold_on_move_majority_n
spare_r02_c09_nand0/A                           _08036_
spare_r02_c09_nand0/B                           _08035_
spare_r02_c09_nand0/Y                           spill_hold_on_move_pages_7_6
spare_r02_c10_nand0/A                           _08034_
spare_r02_c10_nand0/B                           _08033_
spare_r02_c10_nand0/Y                           spill_hold_on_move_pages_5_4
spare_r02_c06_nand0/A                           _08032_
spare_r02_c06_nand0/B                           _08031_
spare_r02_c06_nand0/Y                           spill_hold_on_move_pages_3_2
spare_r01_c10_nor0/A                            spill_hold_on_move_pages_7_6
spare_r01_c10_nor0/B                            spill_hold_on_move_pages_5_4
spare_r01_c10_nor0/Y                            spill_hold_on_move_none_high
spare_r01_c07_aoi0/A1                           _19413_
spare_r01_c07_aoi0/A2                           spill_hold_on_move_majority_n
spare_r01_c07_aoi0/B1                           spill_hold_on_move_pages_3_2
spare_r01_c07_aoi0/B2                           spill_hold_on_move_pages_3_2
spare_r01_c07_aoi0/Y                            spill_hold_on_move_low_pages_n
spare_r01_c10_nand0/A                           spill_hold_on_move_none_high
spare_r01_c10_nand0/B                           spill_hold_on_move_low_pages_n
spare_r01_c10_nand0/Y                           spill_hold_on_move_whole
spare_r02_c10_xor0/A                            _08593_
spare_r02_c10_xor0/B                            _08578_
spare_r02_c10_xor0/Y                            spill_hold_on_move_differ_0_0
spare_r02_c07_xor0/A                            _08594_
spare_r02_c07_xor0/B                            _08579_
spare_r02_c07_xor0/Y                            spill_hold_on_move_differ_0_1
spare_r03_c08_xor0/A                            _08595_
spare_r03_c08_xor0/B                            _08580_
spare_r03_c08_xor0/Y                            spill_hold_on_move_differ_0_2
spare_r04_c07_xor0/A                            _08596_
spare_r04_c07_xor0/B                            _08581_
spare_r04_c07_xor0/Y                            spill_hold_on_move_differ_0_3
spare_r03_c10_xor0/A                            _08597_
spare_r03_c10_xor0/B                            _15287_
spare_r03_c10_xor0/Y                            spill_hold_on_move_differ_0_4
spare_r02_c10_nor0/A                            spill_hold_on_move_differ_0_0
spare_r02_c10_nor0/B                            spill_hold_on_move_differ_0_1
spare_r02_c10_nor0/Y                            spill_hold_on_move_low_match_0
spare_r04_c07_nor0/A                            spill_hold_on_move_differ_0_2
spare_r04_c07_nor0/B                            spill_hold_on_move_differ_0_3
spare_r04_c07_nor0/Y                            spill_hold_on_move_high_match_0
spare_r03_c11_nand0/A                           spill_hold_on_move_low_match_0
spare_r03_c11_nand0/B                           spill_hold_on_move_high_match_0
spare_r03_c11_nand0/Y                           spill_hold_on_move_match_0_n
spare_r03_c10_nand0/A                           spill_hold_on_move_differ_0_4
spare_r03_c10_nand0/B                           _13977_
spare_r03_c10_nand0/Y                           spill_hold_on_move_top_0_n
spare_r03_c11_nor0/A                            spill_hold_on_move_match_0_n
spare_r03_c11_nor0/B                            spill_hold_on_move_top_0_n
spare_r03_c11_nor0/Y                            spill_hold_on_move_queued_0
spare_r01_c09_xor0/A                            _08598_
spare_r01_c09_xor0/B                            _08578_
spare_r01_c09_xor0/Y                            spill_hold_on_move_differ_1_0
spare_r00_c08_xor0/A                            _08599_
spare_r00_c08_xor0/B                            _08579_
spare_r00_c08_xor0/Y                            spill_hold_on_move_differ_1_1
spare_r03_c09_xor0/A                            _08600_
spare_r03_c09_xor0/B                            _08580_
spare_r03_c09_xor0/Y                            spill_hold_on_move_differ_1_2
spare_r02_c09_xor0/A                            _08601_
spare_r02_c09_xor0/B                            _08581_
spare_r02_c09_xor0/Y                            spill_hold_on_move_differ_1_3
spare_r02_c08_xor0/A                            _08602_
spare_r02_c08_xor0/B                            _15287_
spare_r02_c08_xor0/Y                            spill_hold_on_move_differ_1_4
spare_r00_c08_nor0/A                            spill_hold_on_move_differ_1_0
spare_r00_c08_nor0/B                            spill_hold_on_move_differ_1_1
spare_r00_c08_nor0/Y                            spill_hold_on_move_low_match_1
spare_r03_c10_nor0/A                            spill_hold_on_move_differ_1_2
spare_r03_c10_nor0/B                            spill_hold_on_move_differ_1_3
spare_r03_c10_nor0/Y                            spill_hold_on_move_high_match_1
spare_r03_c09_nand0/A                           spill_hold_on_move_low_match_1
spare_r03_c09_nand0/B                           spill_hold_on_move_high_match_1
spare_r03_c09_nand0/Y                           spill_hold_on_move_match_1_n
spare_r04_c08_nand0/A                           spill_hold_on_move_differ_1_4
spare_r04_c08_nand0/B                           _15427_
spare_r04_c08_nand0/Y                           spill_hold_on_move_top_1_n
spare_r04_c08_nor0/A                            spill_hold_on_move_match_1_n
spare_r04_c08_nor0/B                            spill_hold_on_move_top_1_n
spare_r04_c08_nor0/Y                            spill_hold_on_move_queued_1
spare_r04_c09_nor0/A                            spill_hold_on_move_queued_0
spare_r04_c09_nor0/B                            spill_hold_on_move_queued_1
spare_r04_c09_nor0/Y                            spill_hold_on_move_not_queued
spare_r03_c07_nand0/A                           _18901_
spare_r03_c07_nand0/B                           net9384
spare_r03_c07_nand0/Y                           spill_hold_on_move_valid_reset_n
spare_r01_c09_nand0/A                           spill_hold_on_move_whole
spare_r01_c09_nand0/B                           spill_hold_on_move_not_queued
spare_r01_c09_nand0/Y                           spill_hold_on_move_whole_free_n
spare_r01_c07_nor0/A                            spill_hold_on_move_valid_reset_n
spare_r01_c07_nor0/B                            spill_hold_on_move_whole_free_n
spare_r01_c07_nor0/Y                            spill_hold_on_move_usable_but_probe
spare_r01_c07_nand0/A                           spill_hold_on_move_usable_but_probe
spare_r01_c07_nand0/B                           _10428_
spare_r01_c07_nand0/Y                           spill_hold_on_move_best_blocked
spare_r03_c07_nor0/A                            _09663_
spare_r03_c07_nor0/B                            _09664_
spare_r03_c07_nor0/Y                            spill_hold_on_move_state_low_ones
spare_r02_c08_aoi0/A1                           _25643_
spare_r02_c08_aoi0/A2                           _26658_
spare_r02_c08_aoi0/B1                           spill_hold_on_move_state_low_ones
spare_r02_c08_aoi0/B2                           _13910_
spare_r02_c08_aoi0/Y                            spill_hold_on_move_holding_n
spare_r01_c09_nor0/A                            spill_hold_on_move_best_blocked
spare_r01_c09_nor0/B                            spill_hold_on_move_holding_n
spare_r01_c09_nor0/Y                            spill_hold_on_move_hold_chosen
spare_r02_c06_nor0/A                            _09665_
spare_r02_c06_nor0/B                            spill_hold_on_move_best_blocked
spare_r02_c06_nor0/Y                            spill_hold_on_move_take_usable
spare_r02_c06_aoi0/A1                           _36963_
spare_r02_c06_aoi0/A2                           _36963_
spare_r02_c06_aoi0/B1                           spill_hold_on_move_state_low_ones
spare_r02_c06_aoi0/B2                           spill_hold_on_move_take_usable
spare_r02_c06_aoi0/Y                            spill_hold_on_move_state_0_n_next
spare_r02_c06_inv0/A                            spill_hold_on_move_state_0_n_next
spare_r02_c06_inv0/Y                            spill_hold_on_move_state_0_taken
spare_r03_c07_aoi0/A1                           _38938_
spare_r03_c07_aoi0/A2                           _38938_
spare_r03_c07_aoi0/B1                           spill_hold_on_move_state_low_ones
spare_r03_c07_aoi0/B2                           spill_hold_on_move_take_usable
spare_r03_c07_aoi0/Y                            spill_hold_on_move_state_1_n_next
spare_r03_c07_inv0/A                            spill_hold_on_move_state_1_n_next
spare_r03_c07_inv0/Y                            spill_hold_on_move_state_1_taken
spare_r03_c09_nor0/A                            _36941_
spare_r03_c09_nor0/B                            _36479_
spare_r03_c09_nor0/Y                            spill_hold_on_move_state_2_n_next
spare_r03_c08_inv0/A                            spill_hold_on_move_state_2_n_next
spare_r03_c08_inv0/Y                            spill_hold_on_move_state_2_taken
spare_r02_c09_nor0/A                            _44878_
spare_r02_c09_nor0/B                            _36479_
spare_r02_c09_nor0/Y                            spill_hold_on_move_best_valid_n_next
spare_r02_c08_inv0/A                            spill_hold_on_move_best_valid_n_next
spare_r02_c08_inv0/Y                            spill_hold_on_move_best_valid_kept
spare_r01_c08_nor0/A                            spill_choice_settle_settle_entry_n
spare_r01_c08_nor0/B                            _42779_
spare_r01_c08_nor0/Y                            spill_hold_on_move_redirect
spare_r03_c09_inv1/A                            spill_hold_on_move_redirect
spare_r03_c09_inv1/Y                            spill_hold_on_move_redirect_n
spare_r01_c09_aoi0/A1                           spill_hold_on_move_redirect
spare_r01_c09_aoi0/A2                           _18287_
spare_r01_c09_aoi0/B1                           spill_hold_on_move_redirect_n
spare_r01_c09_aoi0/B2                           _36480_
spare_r01_c09_aoi0/Y                            spill_hold_on_move_scan_index_n_0
spare_r01_c09_inv0/A                            spill_hold_on_move_scan_index_n_0
spare_r01_c09_inv0/Y                            spill_hold_on_move_scan_index_0
spare_r02_c09_aoi0/A1                           spill_hold_on_move_redirect
spare_r02_c09_aoi0/A2                           _18288_
spare_r02_c09_aoi0/B1                           spill_hold_on_move_redirect_n
spare_r02_c09_aoi0/B2                           _36481_
spare_r02_c09_aoi0/Y                            spill_hold_on_move_scan_index_n_1
spare_r02_c09_inv0/A                            spill_hold_on_move_scan_index_n_1
spare_r02_c09_inv0/Y                            spill_hold_on_move_scan_index_1
spare_r03_c08_aoi0/A1                           spill_hold_on_move_redirect
spare_r03_c08_aoi0/A2                           _18847_
spare_r03_c08_aoi0/B1                           spill_hold_on_move_redirect_n
spare_r03_c08_aoi0/B2                           _36482_
spare_r03_c08_aoi0/Y                            spill_hold_on_move_scan_index_n_2
spare_r03_c08_inv1/A                            spill_hold_on_move_scan_index_n_2
spare_r03_c08_inv1/Y                            spill_hold_on_move_scan_index_2
spare_r04_c08_aoi0/A1                           spill_hold_on_move_redirect
spare_r04_c08_aoi0/A2                           _18848_
spare_r04_c08_aoi0/B1                           spill_hold_on_move_redirect_n
spare_r04_c08_aoi0/B2                           _36483_
spare_r04_c08_aoi0/Y                            spill_hold_on_move_scan_index_n_3
spare_r04_c08_inv0/A                            spill_hold_on_move_scan_index_n_3
spare_r04_c08_inv0/Y                            spill_hold_on_move_scan_index_3
spare_r03_c09_aoi0/A1                           spill_hold_on_move_redirect
spare_r03_c09_aoi0/A2                           _15287_
spare_r03_c09_aoi0/B1                           spill_hold_on_move_redirect_n
spare_r03_c09_aoi0/B2                           _41268_
spare_r03_c09_aoi0/Y                            spill_hold_on_move_scan_index_n_4
spare_r03_c09_inv0/A                            spill_hold_on_move_scan_index_n_4
spare_r03_c09_inv0/Y                            spill_hold_on_move_scan_index_4
_69744_/A                                       spill_hold_on_move_best_blocked
_63123_/C                                       spill_hold_on_move_hold_chosen
_63124_/C                                       spill_hold_on_move_hold_chosen
_63125_/C                                       spill_hold_on_move_hold_chosen
_63126_/C                                       spill_hold_on_move_hold_chosen
u_drain_scheduler.spill_state[0]$_SDFFE_PP0P_/D spill_hold_on_move_state_0_taken
u_drain_scheduler.spill_state[1]$_SDFFE_PP0P_/D spill_hold_on_move_state_1_taken
u_drain_scheduler.spill_state[2]$_SDFFE_PP0P_/D spill_hold_on_move_state_2_taken
u_drain_scheduler.best_valid$_SDFFE_PP0P_/D     spill_hold_on_move_best_valid_kept
u_drain_scheduler.scan_index[0]$_DFFE_PP_/D     spill_hold_on_move_scan_index_0
u_drain_scheduler.scan_index[1]$_DFFE_PP_/D     spill_hold_on_move_scan_index_1
u_drain_scheduler.scan_index[2]$_DFFE_PP_/D     spill_hold_on_move_scan_index_2
u_drain_scheduler.scan_index[3]$_DFFE_PP_/D     spill_hold_on_move_scan_index_3
u_drain_scheduler.scan_index[4]$_DFFE_PP_/D     spill_hold_on_move_scan_index_4
_69667_/A3                                      _31114_
_69668_/A2                                      _31102_
_69669_/A2                                      _31094_
_69670_/A3                                      _31096_
_69671_/A2                                      _38030_
_69672_/A3                                      _38012_
_69673_/A2                                      _31087_
_69674_/A2                                      _31104_
_69675_/A3                                      net9718
_69676_/A2                                      _38033_
_69677_/A2                                      _31090_
_69678_/A2                                      _31113_
_69679_/A3                                      _31107_
_69680_/A2                                      _38021_
_69681_/A2                                      _31111_
_69682_/A2                                      _38014_
_69683_/A3                                      _38019_
_69684_/A2                                      _31116_
_69685_/A2                                      _31100_
_69686_/A2                                      _31092_
_69687_/A2                                      _31118_
_69688_/A2                                      _31098_
_69689_/A2                                      _38025_
_69690_/A2                                      _31084_
