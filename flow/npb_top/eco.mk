# ECO on the routed top: repair margins in percent, hold margin in ps

export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
