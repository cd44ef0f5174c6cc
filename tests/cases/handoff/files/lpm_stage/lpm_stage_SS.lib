/* Placeholder of the lpm_stage liberty SS view for the hand-off manifest checker's cases (make check-handoff); no design data. */
library (lpm_stage_SS) {
  cell (lpm_stage) {
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          values ("400.0, 420.0");
        }
        cell_fall (template_1) {
          values ("400.0, 420.0");
        }
      }
    }
  }
}
