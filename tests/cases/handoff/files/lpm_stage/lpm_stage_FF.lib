/* Placeholder of the lpm_stage liberty FF view for the hand-off manifest checker's cases (make check-handoff); no design data. */
library (lpm_stage_FF) {
  cell (lpm_stage) {
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          values ("230.0, 250.0");
        }
        cell_fall (template_1) {
          values ("230.0, 250.0");
        }
      }
    }
  }
}
