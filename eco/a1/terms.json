{
 "slope_below": "value('u_quality_tracker.slope', 9, signed=True) < value('u_cfg_regs.g_word[3].value[15:8]', signed=True)",
 "active_row": {
  "expression": "value('u_mode_controller.active_row')",
  "search": false
 },
 "row_q_level": {
  "expression": "select(active_row, value('u_cfg_regs.g_row[0].levels[7:0]'), value('u_cfg_regs.g_row[1].levels[7:0]'), value('u_cfg_regs.g_row[2].levels[7:0]'), value('u_cfg_regs.g_row[3].levels[7:0]'), value('u_cfg_regs.g_row[4].levels[7:0]'), value('u_cfg_regs.g_row[5].levels[7:0]'), value('u_cfg_regs.g_row[6].levels[7:0]'), value('u_cfg_regs.g_row[7].levels[7:0]'))",
  "search": false
 },
 "row_cond_level": {
  "expression": "select(active_row, value('u_cfg_regs.g_row[0].levels[23:16]'), value('u_cfg_regs.g_row[1].levels[23:16]'), value('u_cfg_regs.g_row[2].levels[23:16]'), value('u_cfg_regs.g_row[3].levels[23:16]'), value('u_cfg_regs.g_row[4].levels[23:16]'), value('u_cfg_regs.g_row[5].levels[23:16]'), value('u_cfg_regs.g_row[6].levels[23:16]'), value('u_cfg_regs.g_row[7].levels[23:16]'))",
  "search": false
 },
 "step_down": "active_row != 7 and (value('u_quality_tracker.q') < row_q_level or value('u_quality_tracker.filtered_cond') < row_cond_level or slope_below)",
 "may_step": "bit('u_cfg_regs.ctrl_auto') and bit('u_quality_tracker.tracking') and not bit('u_quality_tracker.filters_updated') and not bit('u_quality_tracker.slope_due') and not bit('u_mode_controller.starting') and not bit('u_mode_controller.switch_busy') and not bit('u_mode_controller.mw_command_valid') and not bit('u_cfg_regs.switch_request') and not bit('u_mode_controller.held_valid') and not bit('u_quality_tracker.step_request') and value('u_quality_tracker.holdoff') == 0",
 "step_down_request": "may_step and step_down",
 "decide": {
  "expression": "value('u_cfg_port.in_count') != 0 and bit('u_cfg_port.head[32]') and value('u_cfg_port.credits') >= 2 and not bit('u_cfg_port.decided')",
  "search": false
 },
 "reg_write": {
  "expression": "bit('u_cfg_port.state[2]')",
  "search": false
 },
 "at_header": {
  "expression": "bit('u_cfg_port.state[0]')",
  "search": false
 },
 "reg_valid": {
  "expression": "decide and (reg_write or (at_header and value('u_cfg_port.head[31:30]') == 2))",
  "search": false
 },
 "reg_addr": {
  "expression": "value('u_cfg_port.reg_addr')",
  "search": false
 },
 "status_decode": "reg_addr == 0x07",
 "write_access": {
  "expression": "reg_valid and reg_write",
  "search": false
 },
 "clear": "write_access and reg_addr == 0x08 and bit('u_cfg_port.head[0]')",
 "below_8_0": "value('u_quality_tracker.slope[8:0]', signed=True) < value('u_cfg_regs.g_word[3].value[15:8]', signed=True)",
 "below_7_0": "value('u_quality_tracker.slope[7:0]') < value('u_cfg_regs.g_word[3].value[15:8]')",
 "below_6_0": "value('u_quality_tracker.slope[6:0]') < value('u_cfg_regs.g_word[3].value[14:8]')",
 "below_5_0": "value('u_quality_tracker.slope[5:0]') < value('u_cfg_regs.g_word[3].value[13:8]')",
 "below_4_0": "value('u_quality_tracker.slope[4:0]') < value('u_cfg_regs.g_word[3].value[12:8]')",
 "below_3_0": "value('u_quality_tracker.slope[3:0]') < value('u_cfg_regs.g_word[3].value[11:8]')",
 "below_2_0": "value('u_quality_tracker.slope[2:0]') < value('u_cfg_regs.g_word[3].value[10:8]')",
 "below_1_0": "value('u_quality_tracker.slope[1:0]') < value('u_cfg_regs.g_word[3].value[9:8]')",
 "below_0_0": "value('u_quality_tracker.slope[0:0]') < value('u_cfg_regs.g_word[3].value[8:8]')",
 "slope_bit_0": "bit('u_quality_tracker.slope[0]')",
 "limit_bit_0": "bit('u_cfg_regs.g_word[3].value[8]')",
 "slope_bit_1": "bit('u_quality_tracker.slope[1]')",
 "limit_bit_1": "bit('u_cfg_regs.g_word[3].value[9]')",
 "slope_bit_2": "bit('u_quality_tracker.slope[2]')",
 "limit_bit_2": "bit('u_cfg_regs.g_word[3].value[10]')",
 "slope_bit_3": "bit('u_quality_tracker.slope[3]')",
 "limit_bit_3": "bit('u_cfg_regs.g_word[3].value[11]')",
 "slope_bit_4": "bit('u_quality_tracker.slope[4]')",
 "limit_bit_4": "bit('u_cfg_regs.g_word[3].value[12]')",
 "slope_bit_5": "bit('u_quality_tracker.slope[5]')",
 "limit_bit_5": "bit('u_cfg_regs.g_word[3].value[13]')",
 "slope_bit_6": "bit('u_quality_tracker.slope[6]')",
 "limit_bit_6": "bit('u_cfg_regs.g_word[3].value[14]')",
 "slope_bit_7": "bit('u_quality_tracker.slope[7]')",
 "limit_bit_7": "bit('u_cfg_regs.g_word[3].value[15]')",
 "slope_bit_8": "bit('u_quality_tracker.slope[8]')",
 "limit_bit_8": "bit('u_cfg_regs.g_word[3].value[15]')"
}