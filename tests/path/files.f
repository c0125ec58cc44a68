rtl/cor_sync.sv
rtl/cor_clock_gate.sv
tb/traunsee_cor_tb_cells.sv
rtl/cor_capture.sv
rtl/cor_timebase.sv
rtl/cor_dump.sv
tests/path/capture_check.sv
tests/path/path_tb.sv
