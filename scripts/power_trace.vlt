`verilator_config
// The gate-level power runs need the activity of the design, not of the
// bench. Verilator 5.046 stops with an internal error (V3Localize.cpp:210,
// "AstVarRef not under function") at the fork of the top bench's refresh
// run when it traces SAIF through the bench's code. The bench's lines after
// its design instance stay out of the trace; the whole file may not, since
// the design instance then leaves the trace too. A run whose trace has no
// net under the design fails in scripts/idle_power.py.
tracing_off -file "*/tb/dessie_rrg_tb.sv" -lines 105-99999
