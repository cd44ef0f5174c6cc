Placeholder of the lpm_top constraints view for the hand-off manifest checker's cases (make check-handoff); no design data.
