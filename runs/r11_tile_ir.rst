r11: tile IR drop at the peak workload
======================================

After r09 the tile's M5 straps went from 0.12 um every 5.4 um to 0.216 um
every 2.7 um (an intermediate run with 0.12 um every 2.7 um read 0.71 % on
VDD), and power is now judged over the bench's sustained window of
back-to-back minimum frames (13,673 to 14,478 ns of the workload run), which
is the peak workload. ``signoff run signoff/kb_tile.toml --only power,ir`` on
the routed tile of that grid passed::

    PASS  power   32.3 mW (internal 16.2, switching 16.0, clock 5.8, leakage 0.06)
    PASS  ir      drop/VDD: 0.55071 % (at most 0.6), 3.85 mV at clkbuf_leaf_11__10618_ (11.34, 60.75)
                  drop/VSS: 0.57129 % (at most 0.6), 4 mV at clkbuf_leaf_11__10618_ (11.34, 60.48)

.. list-table::
   :header-rows: 1

   * - grid
     - power
     - VDD drop
     - VSS drop
   * - M5 0.12 um every 5.4 um (r09)
     - 12.8 mW, whole run
     - 1.05 %
     - 1.03 %
   * - M5 0.12 um every 2.7 um
     - 17.4 mW, whole run
     - 0.71 %
     - 0.70 %
   * - M5 0.216 um every 2.7 um
     - 32.3 mW, peak window
     - 0.55 %
     - 0.57 %

The drop is judged at sign-off's typical corner (0.70 V). The wider straps
left 36 tracks of global-route overflow, which the detailed router cleared
with no DRC violation; setup slack in the flow's report is +23.9 ps at SS.
The other checks of a whole run have not been repeated on this grid.
