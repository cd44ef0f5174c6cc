Placeholder of the lpm_fe lef view for the hand-off manifest checker's cases (make check-handoff); no design data.
