# Placeholder of the lpm_fe sdc shift view of speed grade g125 for the hand-off
# manifest checker's cases (make check-handoff); no design data.
set ::SPEED_GRADE g125
