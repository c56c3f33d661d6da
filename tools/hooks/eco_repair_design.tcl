# Slew and load repair of an ECO's nets, with a fifth of each limit in hand
repair_design -slew_margin 20 -cap_margin 20
