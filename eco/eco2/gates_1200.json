{
  "cells": {
    "waiting": {"type": "NOR2x1_ASAP7_75t_L", "pins": {"A": "net2380", "B": "_016401_"}, "out": "eco2_waiting"},
    "waiting_n": {"type": "INVx2_ASAP7_75t_L", "pins": {"A": "eco2_waiting"}, "out": "eco2_waiting_n"},
    "flag_next": {"type": "AOI22x1_ASAP7_75t_L", "pins": {"A1": "eco2_flag_n", "A2": "eco2_waiting_n", "B1": "net5378", "B2": "net5378"}, "out": "eco2_flag_next"},
    "status_term": {"type": "OAI21x1_ASAP7_75t_L", "pins": {"A1": "_018601_", "A2": "eco2_flag_n", "B": "_018992_"}, "out": "eco2_status_term_n"},
    "status_term_n": {"type": "INVx2_ASAP7_75t_L", "pins": {"A": "eco2_status_term_n"}, "out": "eco2_status_term"},
    "revision_read": {"type": "NAND3x1_ASAP7_75t_L", "pins": {"A": "_017020_", "B": "_016958_", "C": "_018945_"}, "out": "eco2_revision_read_n"},
    "revision_read_n": {"type": "INVx2_ASAP7_75t_L", "pins": {"A": "eco2_revision_read_n"}, "out": "eco2_revision_read"},
    "revision_bit0": {"type": "NOR2x1_ASAP7_75t_L", "pins": {"A": "_018668_", "B": "eco2_revision_read"}, "out": "eco2_rdata0_next"},
    "revision_bit1": {"type": "NOR2x1_ASAP7_75t_L", "pins": {"A": "_018751_", "B": "eco2_revision_read"}, "out": "eco2_rdata1_next_n"},
    "revision_bit1_n": {"type": "INVx2_ASAP7_75t_L", "pins": {"A": "eco2_rdata1_next_n"}, "out": "eco2_rdata1_next"}
  },
  "flops": {
    "pair_waited": {"type": "SDFHx1_ASAP7_75t_R", "register": "u_regs.pair_waited", "clock": "clk", "pins": {"D": "eco2_flag_next"}, "out": "eco2_flag_n"}
  },
  "moves": [
    {"cell": "_057796_", "pin": "A", "net": "eco2_status_term"},
    {"cell": "u_regs.access_rdata[0]$_SDFFE_PP0P_", "pin": "D", "net": "eco2_rdata0_next"},
    {"cell": "u_regs.access_rdata[1]$_SDFFE_PP0P_", "pin": "D", "net": "eco2_rdata1_next"}
  ]
}
