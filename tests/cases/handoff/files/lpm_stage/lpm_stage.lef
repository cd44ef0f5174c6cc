Placeholder of the lpm_stage lef view for the hand-off manifest checker's cases (make check-handoff); no design data.
