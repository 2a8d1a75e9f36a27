{
  "module": "rse_lane_patch",
  "source": "eco/lane_patch.sv",
  "units": [
    "u_engine.g_lane[0].u_lane",
    "u_engine.g_lane[1].u_lane",
    "u_engine.g_lane[2].u_lane",
    "u_engine.g_lane[3].u_lane",
    "u_engine.g_lane[4].u_lane",
    "u_engine.g_lane[5].u_lane"
  ],
  "cut": {
    "input": "count",
    "output": "count_patched",
    "width": 8,
    "function": "follows_written & written_count | ~follows_written & follows_older & older_count | ~follows_written & ~follows_older & stored_match & stored_count"
  },
  "inputs": {
    "in_time": "{unit}.base_in_time_reg/Q",
    "in_time_weight": "u_regs.cfg_in_time_weight_reg/Q"
  }
}
