// ============================================================================
// xcheck_gate_bind.sv : reset probe in every macro clock gate
// ============================================================================
bind ICGx8DC_ASAP7_75t_R xcheck_gate_probe u_probe (
    .CLK  (CLK),
    .ENA  (ENA),
    .GCLK (GCLK)
);
