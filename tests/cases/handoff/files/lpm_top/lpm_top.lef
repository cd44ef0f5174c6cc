Placeholder of the lpm_top lef view for the hand-off manifest checker's cases (make check-handoff); no design data.
