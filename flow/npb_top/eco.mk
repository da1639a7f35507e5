# ECO on the routed top: repair margins in percent, hold margin in ps

export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_SETUP = 1

# Only the nets of changed cells lose their wires. With their neighbours' nets too (1 um), R30's
# ECO unrouted 20,770 nets and its incremental global route had not ended after 1 h 55 min.
export ECO_NEIGHBOUR_UM = 0
