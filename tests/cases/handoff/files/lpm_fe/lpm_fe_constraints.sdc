Placeholder of the lpm_fe constraints view for the hand-off manifest checker's cases (make check-handoff); no design data.
