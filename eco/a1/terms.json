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
 "below_8_8": "value('u_quality_tracker.slope[8:8]', signed=True) < value('u_cfg_regs.g_word[3].value[15:15]', signed=True)",
 "above_8_8": "value('u_quality_tracker.slope[8:8]', signed=True) > value('u_cfg_regs.g_word[3].value[15:15]', signed=True)",
 "equal_8_8": "value('u_quality_tracker.slope[8:8]', signed=True) == value('u_cfg_regs.g_word[3].value[15:15]', signed=True)",
 "below_8_7": "value('u_quality_tracker.slope[8:7]', signed=True) < value('u_cfg_regs.g_word[3].value[15:15]', signed=True)",
 "above_8_7": "value('u_quality_tracker.slope[8:7]', signed=True) > value('u_cfg_regs.g_word[3].value[15:15]', signed=True)",
 "equal_8_7": "value('u_quality_tracker.slope[8:7]', signed=True) == value('u_cfg_regs.g_word[3].value[15:15]', signed=True)",
 "below_8_6": "value('u_quality_tracker.slope[8:6]', signed=True) < value('u_cfg_regs.g_word[3].value[15:14]', signed=True)",
 "above_8_6": "value('u_quality_tracker.slope[8:6]', signed=True) > value('u_cfg_regs.g_word[3].value[15:14]', signed=True)",
 "equal_8_6": "value('u_quality_tracker.slope[8:6]', signed=True) == value('u_cfg_regs.g_word[3].value[15:14]', signed=True)",
 "below_8_5": "value('u_quality_tracker.slope[8:5]', signed=True) < value('u_cfg_regs.g_word[3].value[15:13]', signed=True)",
 "above_8_5": "value('u_quality_tracker.slope[8:5]', signed=True) > value('u_cfg_regs.g_word[3].value[15:13]', signed=True)",
 "equal_8_5": "value('u_quality_tracker.slope[8:5]', signed=True) == value('u_cfg_regs.g_word[3].value[15:13]', signed=True)",
 "below_8_4": "value('u_quality_tracker.slope[8:4]', signed=True) < value('u_cfg_regs.g_word[3].value[15:12]', signed=True)",
 "above_8_4": "value('u_quality_tracker.slope[8:4]', signed=True) > value('u_cfg_regs.g_word[3].value[15:12]', signed=True)",
 "equal_8_4": "value('u_quality_tracker.slope[8:4]', signed=True) == value('u_cfg_regs.g_word[3].value[15:12]', signed=True)",
 "below_8_3": "value('u_quality_tracker.slope[8:3]', signed=True) < value('u_cfg_regs.g_word[3].value[15:11]', signed=True)",
 "above_8_3": "value('u_quality_tracker.slope[8:3]', signed=True) > value('u_cfg_regs.g_word[3].value[15:11]', signed=True)",
 "equal_8_3": "value('u_quality_tracker.slope[8:3]', signed=True) == value('u_cfg_regs.g_word[3].value[15:11]', signed=True)",
 "below_8_2": "value('u_quality_tracker.slope[8:2]', signed=True) < value('u_cfg_regs.g_word[3].value[15:10]', signed=True)",
 "above_8_2": "value('u_quality_tracker.slope[8:2]', signed=True) > value('u_cfg_regs.g_word[3].value[15:10]', signed=True)",
 "equal_8_2": "value('u_quality_tracker.slope[8:2]', signed=True) == value('u_cfg_regs.g_word[3].value[15:10]', signed=True)",
 "below_8_1": "value('u_quality_tracker.slope[8:1]', signed=True) < value('u_cfg_regs.g_word[3].value[15:9]', signed=True)",
 "above_8_1": "value('u_quality_tracker.slope[8:1]', signed=True) > value('u_cfg_regs.g_word[3].value[15:9]', signed=True)",
 "equal_8_1": "value('u_quality_tracker.slope[8:1]', signed=True) == value('u_cfg_regs.g_word[3].value[15:9]', signed=True)",
 "below_8_0": "value('u_quality_tracker.slope[8:0]', signed=True) < value('u_cfg_regs.g_word[3].value[15:8]', signed=True)",
 "above_8_0": "value('u_quality_tracker.slope[8:0]', signed=True) > value('u_cfg_regs.g_word[3].value[15:8]', signed=True)",
 "equal_8_0": "value('u_quality_tracker.slope[8:0]', signed=True) == value('u_cfg_regs.g_word[3].value[15:8]', signed=True)",
 "below_7_7": "value('u_quality_tracker.slope[7:7]') < value('u_cfg_regs.g_word[3].value[15:15]')",
 "above_7_7": "value('u_quality_tracker.slope[7:7]') > value('u_cfg_regs.g_word[3].value[15:15]')",
 "equal_7_7": "value('u_quality_tracker.slope[7:7]') == value('u_cfg_regs.g_word[3].value[15:15]')",
 "below_7_6": "value('u_quality_tracker.slope[7:6]') < value('u_cfg_regs.g_word[3].value[15:14]')",
 "above_7_6": "value('u_quality_tracker.slope[7:6]') > value('u_cfg_regs.g_word[3].value[15:14]')",
 "equal_7_6": "value('u_quality_tracker.slope[7:6]') == value('u_cfg_regs.g_word[3].value[15:14]')",
 "below_7_5": "value('u_quality_tracker.slope[7:5]') < value('u_cfg_regs.g_word[3].value[15:13]')",
 "above_7_5": "value('u_quality_tracker.slope[7:5]') > value('u_cfg_regs.g_word[3].value[15:13]')",
 "equal_7_5": "value('u_quality_tracker.slope[7:5]') == value('u_cfg_regs.g_word[3].value[15:13]')",
 "below_7_4": "value('u_quality_tracker.slope[7:4]') < value('u_cfg_regs.g_word[3].value[15:12]')",
 "above_7_4": "value('u_quality_tracker.slope[7:4]') > value('u_cfg_regs.g_word[3].value[15:12]')",
 "equal_7_4": "value('u_quality_tracker.slope[7:4]') == value('u_cfg_regs.g_word[3].value[15:12]')",
 "below_7_3": "value('u_quality_tracker.slope[7:3]') < value('u_cfg_regs.g_word[3].value[15:11]')",
 "above_7_3": "value('u_quality_tracker.slope[7:3]') > value('u_cfg_regs.g_word[3].value[15:11]')",
 "equal_7_3": "value('u_quality_tracker.slope[7:3]') == value('u_cfg_regs.g_word[3].value[15:11]')",
 "below_7_2": "value('u_quality_tracker.slope[7:2]') < value('u_cfg_regs.g_word[3].value[15:10]')",
 "above_7_2": "value('u_quality_tracker.slope[7:2]') > value('u_cfg_regs.g_word[3].value[15:10]')",
 "equal_7_2": "value('u_quality_tracker.slope[7:2]') == value('u_cfg_regs.g_word[3].value[15:10]')",
 "below_7_1": "value('u_quality_tracker.slope[7:1]') < value('u_cfg_regs.g_word[3].value[15:9]')",
 "above_7_1": "value('u_quality_tracker.slope[7:1]') > value('u_cfg_regs.g_word[3].value[15:9]')",
 "equal_7_1": "value('u_quality_tracker.slope[7:1]') == value('u_cfg_regs.g_word[3].value[15:9]')",
 "below_7_0": "value('u_quality_tracker.slope[7:0]') < value('u_cfg_regs.g_word[3].value[15:8]')",
 "above_7_0": "value('u_quality_tracker.slope[7:0]') > value('u_cfg_regs.g_word[3].value[15:8]')",
 "equal_7_0": "value('u_quality_tracker.slope[7:0]') == value('u_cfg_regs.g_word[3].value[15:8]')",
 "below_6_6": "value('u_quality_tracker.slope[6:6]') < value('u_cfg_regs.g_word[3].value[14:14]')",
 "above_6_6": "value('u_quality_tracker.slope[6:6]') > value('u_cfg_regs.g_word[3].value[14:14]')",
 "equal_6_6": "value('u_quality_tracker.slope[6:6]') == value('u_cfg_regs.g_word[3].value[14:14]')",
 "below_6_5": "value('u_quality_tracker.slope[6:5]') < value('u_cfg_regs.g_word[3].value[14:13]')",
 "above_6_5": "value('u_quality_tracker.slope[6:5]') > value('u_cfg_regs.g_word[3].value[14:13]')",
 "equal_6_5": "value('u_quality_tracker.slope[6:5]') == value('u_cfg_regs.g_word[3].value[14:13]')",
 "below_6_4": "value('u_quality_tracker.slope[6:4]') < value('u_cfg_regs.g_word[3].value[14:12]')",
 "above_6_4": "value('u_quality_tracker.slope[6:4]') > value('u_cfg_regs.g_word[3].value[14:12]')",
 "equal_6_4": "value('u_quality_tracker.slope[6:4]') == value('u_cfg_regs.g_word[3].value[14:12]')",
 "below_6_3": "value('u_quality_tracker.slope[6:3]') < value('u_cfg_regs.g_word[3].value[14:11]')",
 "above_6_3": "value('u_quality_tracker.slope[6:3]') > value('u_cfg_regs.g_word[3].value[14:11]')",
 "equal_6_3": "value('u_quality_tracker.slope[6:3]') == value('u_cfg_regs.g_word[3].value[14:11]')",
 "below_6_2": "value('u_quality_tracker.slope[6:2]') < value('u_cfg_regs.g_word[3].value[14:10]')",
 "above_6_2": "value('u_quality_tracker.slope[6:2]') > value('u_cfg_regs.g_word[3].value[14:10]')",
 "equal_6_2": "value('u_quality_tracker.slope[6:2]') == value('u_cfg_regs.g_word[3].value[14:10]')",
 "below_6_1": "value('u_quality_tracker.slope[6:1]') < value('u_cfg_regs.g_word[3].value[14:9]')",
 "above_6_1": "value('u_quality_tracker.slope[6:1]') > value('u_cfg_regs.g_word[3].value[14:9]')",
 "equal_6_1": "value('u_quality_tracker.slope[6:1]') == value('u_cfg_regs.g_word[3].value[14:9]')",
 "below_6_0": "value('u_quality_tracker.slope[6:0]') < value('u_cfg_regs.g_word[3].value[14:8]')",
 "above_6_0": "value('u_quality_tracker.slope[6:0]') > value('u_cfg_regs.g_word[3].value[14:8]')",
 "equal_6_0": "value('u_quality_tracker.slope[6:0]') == value('u_cfg_regs.g_word[3].value[14:8]')",
 "below_5_5": "value('u_quality_tracker.slope[5:5]') < value('u_cfg_regs.g_word[3].value[13:13]')",
 "above_5_5": "value('u_quality_tracker.slope[5:5]') > value('u_cfg_regs.g_word[3].value[13:13]')",
 "equal_5_5": "value('u_quality_tracker.slope[5:5]') == value('u_cfg_regs.g_word[3].value[13:13]')",
 "below_5_4": "value('u_quality_tracker.slope[5:4]') < value('u_cfg_regs.g_word[3].value[13:12]')",
 "above_5_4": "value('u_quality_tracker.slope[5:4]') > value('u_cfg_regs.g_word[3].value[13:12]')",
 "equal_5_4": "value('u_quality_tracker.slope[5:4]') == value('u_cfg_regs.g_word[3].value[13:12]')",
 "below_5_3": "value('u_quality_tracker.slope[5:3]') < value('u_cfg_regs.g_word[3].value[13:11]')",
 "above_5_3": "value('u_quality_tracker.slope[5:3]') > value('u_cfg_regs.g_word[3].value[13:11]')",
 "equal_5_3": "value('u_quality_tracker.slope[5:3]') == value('u_cfg_regs.g_word[3].value[13:11]')",
 "below_5_2": "value('u_quality_tracker.slope[5:2]') < value('u_cfg_regs.g_word[3].value[13:10]')",
 "above_5_2": "value('u_quality_tracker.slope[5:2]') > value('u_cfg_regs.g_word[3].value[13:10]')",
 "equal_5_2": "value('u_quality_tracker.slope[5:2]') == value('u_cfg_regs.g_word[3].value[13:10]')",
 "below_5_1": "value('u_quality_tracker.slope[5:1]') < value('u_cfg_regs.g_word[3].value[13:9]')",
 "above_5_1": "value('u_quality_tracker.slope[5:1]') > value('u_cfg_regs.g_word[3].value[13:9]')",
 "equal_5_1": "value('u_quality_tracker.slope[5:1]') == value('u_cfg_regs.g_word[3].value[13:9]')",
 "below_5_0": "value('u_quality_tracker.slope[5:0]') < value('u_cfg_regs.g_word[3].value[13:8]')",
 "above_5_0": "value('u_quality_tracker.slope[5:0]') > value('u_cfg_regs.g_word[3].value[13:8]')",
 "equal_5_0": "value('u_quality_tracker.slope[5:0]') == value('u_cfg_regs.g_word[3].value[13:8]')",
 "below_4_4": "value('u_quality_tracker.slope[4:4]') < value('u_cfg_regs.g_word[3].value[12:12]')",
 "above_4_4": "value('u_quality_tracker.slope[4:4]') > value('u_cfg_regs.g_word[3].value[12:12]')",
 "equal_4_4": "value('u_quality_tracker.slope[4:4]') == value('u_cfg_regs.g_word[3].value[12:12]')",
 "below_4_3": "value('u_quality_tracker.slope[4:3]') < value('u_cfg_regs.g_word[3].value[12:11]')",
 "above_4_3": "value('u_quality_tracker.slope[4:3]') > value('u_cfg_regs.g_word[3].value[12:11]')",
 "equal_4_3": "value('u_quality_tracker.slope[4:3]') == value('u_cfg_regs.g_word[3].value[12:11]')",
 "below_4_2": "value('u_quality_tracker.slope[4:2]') < value('u_cfg_regs.g_word[3].value[12:10]')",
 "above_4_2": "value('u_quality_tracker.slope[4:2]') > value('u_cfg_regs.g_word[3].value[12:10]')",
 "equal_4_2": "value('u_quality_tracker.slope[4:2]') == value('u_cfg_regs.g_word[3].value[12:10]')",
 "below_4_1": "value('u_quality_tracker.slope[4:1]') < value('u_cfg_regs.g_word[3].value[12:9]')",
 "above_4_1": "value('u_quality_tracker.slope[4:1]') > value('u_cfg_regs.g_word[3].value[12:9]')",
 "equal_4_1": "value('u_quality_tracker.slope[4:1]') == value('u_cfg_regs.g_word[3].value[12:9]')",
 "below_4_0": "value('u_quality_tracker.slope[4:0]') < value('u_cfg_regs.g_word[3].value[12:8]')",
 "above_4_0": "value('u_quality_tracker.slope[4:0]') > value('u_cfg_regs.g_word[3].value[12:8]')",
 "equal_4_0": "value('u_quality_tracker.slope[4:0]') == value('u_cfg_regs.g_word[3].value[12:8]')",
 "below_3_3": "value('u_quality_tracker.slope[3:3]') < value('u_cfg_regs.g_word[3].value[11:11]')",
 "above_3_3": "value('u_quality_tracker.slope[3:3]') > value('u_cfg_regs.g_word[3].value[11:11]')",
 "equal_3_3": "value('u_quality_tracker.slope[3:3]') == value('u_cfg_regs.g_word[3].value[11:11]')",
 "below_3_2": "value('u_quality_tracker.slope[3:2]') < value('u_cfg_regs.g_word[3].value[11:10]')",
 "above_3_2": "value('u_quality_tracker.slope[3:2]') > value('u_cfg_regs.g_word[3].value[11:10]')",
 "equal_3_2": "value('u_quality_tracker.slope[3:2]') == value('u_cfg_regs.g_word[3].value[11:10]')",
 "below_3_1": "value('u_quality_tracker.slope[3:1]') < value('u_cfg_regs.g_word[3].value[11:9]')",
 "above_3_1": "value('u_quality_tracker.slope[3:1]') > value('u_cfg_regs.g_word[3].value[11:9]')",
 "equal_3_1": "value('u_quality_tracker.slope[3:1]') == value('u_cfg_regs.g_word[3].value[11:9]')",
 "below_3_0": "value('u_quality_tracker.slope[3:0]') < value('u_cfg_regs.g_word[3].value[11:8]')",
 "above_3_0": "value('u_quality_tracker.slope[3:0]') > value('u_cfg_regs.g_word[3].value[11:8]')",
 "equal_3_0": "value('u_quality_tracker.slope[3:0]') == value('u_cfg_regs.g_word[3].value[11:8]')",
 "below_2_2": "value('u_quality_tracker.slope[2:2]') < value('u_cfg_regs.g_word[3].value[10:10]')",
 "above_2_2": "value('u_quality_tracker.slope[2:2]') > value('u_cfg_regs.g_word[3].value[10:10]')",
 "equal_2_2": "value('u_quality_tracker.slope[2:2]') == value('u_cfg_regs.g_word[3].value[10:10]')",
 "below_2_1": "value('u_quality_tracker.slope[2:1]') < value('u_cfg_regs.g_word[3].value[10:9]')",
 "above_2_1": "value('u_quality_tracker.slope[2:1]') > value('u_cfg_regs.g_word[3].value[10:9]')",
 "equal_2_1": "value('u_quality_tracker.slope[2:1]') == value('u_cfg_regs.g_word[3].value[10:9]')",
 "below_2_0": "value('u_quality_tracker.slope[2:0]') < value('u_cfg_regs.g_word[3].value[10:8]')",
 "above_2_0": "value('u_quality_tracker.slope[2:0]') > value('u_cfg_regs.g_word[3].value[10:8]')",
 "equal_2_0": "value('u_quality_tracker.slope[2:0]') == value('u_cfg_regs.g_word[3].value[10:8]')",
 "below_1_1": "value('u_quality_tracker.slope[1:1]') < value('u_cfg_regs.g_word[3].value[9:9]')",
 "above_1_1": "value('u_quality_tracker.slope[1:1]') > value('u_cfg_regs.g_word[3].value[9:9]')",
 "equal_1_1": "value('u_quality_tracker.slope[1:1]') == value('u_cfg_regs.g_word[3].value[9:9]')",
 "below_1_0": "value('u_quality_tracker.slope[1:0]') < value('u_cfg_regs.g_word[3].value[9:8]')",
 "above_1_0": "value('u_quality_tracker.slope[1:0]') > value('u_cfg_regs.g_word[3].value[9:8]')",
 "equal_1_0": "value('u_quality_tracker.slope[1:0]') == value('u_cfg_regs.g_word[3].value[9:8]')",
 "below_0_0": "value('u_quality_tracker.slope[0:0]') < value('u_cfg_regs.g_word[3].value[8:8]')",
 "above_0_0": "value('u_quality_tracker.slope[0:0]') > value('u_cfg_regs.g_word[3].value[8:8]')",
 "equal_0_0": "value('u_quality_tracker.slope[0:0]') == value('u_cfg_regs.g_word[3].value[8:8]')",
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