Placeholder of the lpm_stage sdc func view for the hand-off manifest checker's cases (make check-handoff); no design data.
