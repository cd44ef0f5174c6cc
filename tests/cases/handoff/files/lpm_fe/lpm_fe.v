Placeholder of the lpm_fe netlist view for the hand-off manifest checker's cases (make check-handoff); no design data.
