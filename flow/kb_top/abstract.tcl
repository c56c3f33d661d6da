# kb_top LEF for the chip: every layer that the top uses is blocked over the
# whole die, and the pins stay open where they stand on the edges. The
# supply pins VDD and VSS are the M9 straps under the bumps; the bump
# assignment, handed over beside the LEF, says where each bump stands.

write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
