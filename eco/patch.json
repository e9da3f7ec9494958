{
  "gates": [
    {"name": "head_carry", "kind": "INV", "pins": {"A": "_048037_"}},
    {"name": "jumped_next", "kind": "AO22", "pins": {"A1": "_062326_", "A2": "@hi", "B1": "net12960", "B2": "$head_carry"}},
    {"name": "near_left", "kind": "AO22", "near": ["_102813_"], "pins": {"A1": "_023827_", "A2": "net17727", "B1": "@lo", "B2": "@lo"}},
    {"name": "next_b", "kind": "NOR2", "pins": {"A": "_051087_", "B": "_051089_"}},
    {"name": "next_r", "kind": "NOR2", "pins": {"A": "net19076", "B": "_051142_"}},
    {"name": "next_a_or1", "kind": "AO22", "pins": {"A1": "_035037_", "A2": "@hi", "B1": "_051090_", "B2": "@hi"}},
    {"name": "next_a_or2", "kind": "AO22", "pins": {"A1": "_035017_", "A2": "@hi", "B1": "_035012_", "B2": "@hi"}},
    {"name": "next_a_or3", "kind": "AO22", "pins": {"A1": "_035476_", "A2": "@hi", "B1": "net12716", "B2": "@hi"}},
    {"name": "next_a_low", "kind": "NOR2", "pins": {"A": "$next_a_or1", "B": "$next_a_or2"}},
    {"name": "next_a_low_n", "kind": "INV", "pins": {"A": "$next_a_low"}},
    {"name": "next_a", "kind": "NOR2", "pins": {"A": "$next_a_low_n", "B": "$next_a_or3"}},
    {"name": "next_a_n", "kind": "DFF", "near": ["_093163_"], "pins": {"D": "$next_a"}},
    {"name": "next_b_n", "kind": "DFF", "near": ["_093163_"], "pins": {"D": "$next_b"}},
    {"name": "source_0_n", "kind": "INV", "near": ["_093163_"], "pins": {"A": "net10376"}},
    {"name": "next_lane_n", "kind": "AO22", "near": ["_093163_"], "pins": {"A1": "$source_0_n", "A2": "$next_a_n", "B1": "net10376", "B2": "$next_b_n"}},
    {"name": "source_1_n", "kind": "DFF", "near": ["_121199_"], "pins": {"D": "net12876"}},
    {"name": "source_1", "kind": "INV", "near": ["_121199_"], "pins": {"A": "$source_1_n"}},
    {"name": "next_r_n", "kind": "DFF", "near": ["_121199_"], "pins": {"D": "$next_r"}},
    {"name": "next_block_n", "kind": "AO22", "near": ["_121199_"], "pins": {"A1": "$source_1_n", "A2": "$next_lane_n", "B1": "$source_1", "B2": "$next_r_n"}},
    {"name": "window_n", "kind": "INV", "near": ["_121199_"], "pins": {"A": "net17727"}},
    {"name": "fits_window", "kind": "NAND2", "near": ["_121199_"], "pins": {"A": "$window_n", "B": "$next_block_n"}},
    {"name": "fits_n", "kind": "INV", "near": ["_134518_"], "pins": {"A": "net8940"}},
    {"name": "beyond_left", "kind": "AO22", "near": ["_134518_"], "pins": {"A1": "net8378", "A2": "$fits_n", "B1": "@lo", "B2": "@lo"}}
  ],
  "moves": [
    {"instance": "u_merge_window.head_jumped", "pin": "D", "from": "_062326_", "to": "$jumped_next"},
    {"instance": "_121199_", "pin": "B", "from": "net17727", "to": "$fits_window"},
    {"instance": "_134518_", "pin": "B1", "from": "net8378", "to": "$beyond_left"},
    {"instance": "_102813_", "pin": "C1", "from": "_023827_", "to": "$near_left"}
  ]
}
