tests/cases/start_up_silent.sv
