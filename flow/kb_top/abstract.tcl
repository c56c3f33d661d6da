# kb_top LEF for the chip: every layer that the top uses is blocked over the
# whole die, and the pins stay open where they stand on the edges. The
# supplies come from the bumps over the die (the bump assignment), so no
# supply pin is written.

write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
