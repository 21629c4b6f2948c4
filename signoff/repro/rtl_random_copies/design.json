{
  "top": "copy_probe",
  "files": ["rtl/clock_gate.sv", "rtl/copy_probe.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}]
}
