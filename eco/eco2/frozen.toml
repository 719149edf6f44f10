# Written by scripts/eco_layers.py from the start and final DEFs, and compared with each build.
# The ECO changes M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6. Sign-off holds the wires, vias and fill of the rest.
[frozen]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
