# ============================================================================
# spare_mix.tcl    Cells of one spare group
# ============================================================================

# Five groups carry an 8-bit register with set and clear terms, its address
# decode and its read-mux bits (plan, section 8.6). The kit has no 2:1 mux
# cell, so AO22 with an inverter stands in.
set spare_mix          {SDFHx1_ASAP7_75t_L 2 INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1}

# Groups in the slice's SRAM channels carry the same gates without flops.
# The slice's 5,472 function flops and the band's 12 spares fill its four
# chains to 1,371 each, so a flop more would lengthen the shift.
set spare_channel_mix  {INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1}

# Two tie-low cells share the group's inputs, about 20 pins each, so that an
# ECO that takes a pin off one edits a short net.
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_ties         2
set spare_row_width    3.5
