r09: first whole sign-off run of the tile
=========================================

``signoff run signoff/kb_tile.toml`` on a copy of the routed tile of r07 (63
minutes at 6 cores) passed 25 checks and failed two::

    PASS  placement, size, design, structure, grid, crossings, lvs, parasitics,
          electrical, slack, corners, equiv, coverage, bench, routing, rtl,
          exceptions, clocks, constrained, sdc, drc, gatesim, mutants, power
    FAIL  ir   drop/VDD: 1.0464 % (at most 0.6), 7.32 mV at clkbuf_leaf_60_clk (3.564, 64.53)
               drop/VSS: 1.0287 % (at most 0.6), 7.2 mV at clkbuf_leaf_71_clk (3.888, 103.68)
    ERROR record  runs/signoff.csv has no row for kb_tile

The tile drew 12.8 mW in the peak workload. Binned by height, the drop
peaked at 7.3 mV inside the three M6 bands (y = 52 to 68 um and 96 to
108 um, against about 3 mV between them) and along the west edge. The
bands carry no M6 strap, because the top keeps them, so their cells are fed
only by the M5 straps from the nearest M6 strap outside the band, and
through the thin M1 and M2 rails to the nearest M5 strap, up to 2.7 um
away. The M5 strap pitch was halved to 2.7 um, which halves both paths. The
tile still routes with no router DRC violation and meets timing (setup
+18.9 ps, hold +30.7 ps at SS from the flow's own reports).

The other checks gave: rtl rests on 20,000 random cycles for 48 of 31,425
compare points (the parity bits of the profile entries); drc ran the
flow's deck on 36 of the die's 143 windows, and the 19,951 markers it left
lie in 11 rules that stock blocks break too; gatesim passed all runs on the
synthesized and routed netlists from three random starts and from all ones.
