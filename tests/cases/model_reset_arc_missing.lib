/* model_reset_arc_missing.lib : timing model without the core_rst_n arc to hw_valid */
/* Fails: no arc from core_rst_n to hw_valid */
library (witten_rpa_slow) {
  cell ("witten_rpa") {
    pin("core_rst_n") {
      direction : input;
    }
    pin("ahb_rst_n") {
      direction : input;
    }
    pin("seg_ready") {
      direction : output;
      timing() {
        related_pin : "core_rst_n";
        timing_type : combinational;
      }
    }
    pin("pw_valid") {
      direction : output;
      timing() {
        related_pin : "core_rst_n";
        timing_type : combinational;
      }
    }
    pin("hw_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
      }
    }
    pin("ahb_hreadyout") {
      direction : output;
      timing() {
        related_pin : "ahb_rst_n";
        timing_type : combinational;
      }
    }
    pin("ahb_hresp") {
      direction : output;
      timing() {
        related_pin : "ahb_rst_n";
        timing_type : combinational;
      }
    }
    pin("irq") {
      direction : output;
      timing() {
        related_pin : "ahb_rst_n";
        timing_type : combinational;
      }
    }
  }
}
