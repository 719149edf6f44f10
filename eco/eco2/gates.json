{
  "cells": {
    "waiting": {"type": "NOR2x1_ASAP7_75t_L", "pins": {"A": "_016403_", "B": "_016401_"}, "out": "eco2_waiting"},
    "waiting_n": {"type": "INVx2_ASAP7_75t_L", "pins": {"A": "eco2_waiting"}, "out": "eco2_waiting_n"},
    "flag_next": {"type": "AOI22x1_ASAP7_75t_L", "pins": {"A1": "eco2_flag_n", "A2": "eco2_waiting_n", "B1": "net2560", "B2": "net2560"}, "out": "eco2_flag_next"},
    "status_term": {"type": "OAI21x1_ASAP7_75t_L", "pins": {"A1": "_017208_", "A2": "eco2_flag_n", "B": "_019191_"}, "out": "eco2_status_term_n"},
    "status_term_n": {"type": "INVx2_ASAP7_75t_L", "pins": {"A": "eco2_status_term_n"}, "out": "eco2_status_term"},
    "revision_bit1": {"type": "NOR2x1_ASAP7_75t_L", "pins": {"A": "_018993_", "B": "_018945_"}, "out": "eco2_rdata1_next_n"},
    "revision_bit1_n": {"type": "INVx2_ASAP7_75t_L", "pins": {"A": "eco2_rdata1_next_n"}, "out": "eco2_rdata1_next"}
  },
  "flops": {
    "pair_waited": {"type": "SDFHx1_ASAP7_75t_R", "register": "u_regs.pair_waited", "clock": "clk", "pins": {"D": "eco2_flag_next"}, "out": "eco2_flag_n"}
  },
  "moves": [
    {"cell": "_057373_", "pin": "A1", "net": "eco2_status_term"},
    {"cell": "_057107_", "pin": "C", "net": "@tie_low"},
    {"cell": "u_regs.access_rdata[1]$_SDFFE_PP0P_", "pin": "D", "net": "eco2_rdata1_next"}
  ]
}
