read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_INPUT)

# ROUTED BLOCK
# A small picture of the whole die with the signal wires, without fill cells
# and the supply grid, which would cover everything.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_DIR)/layout.png
