model/cor_model_pkg.sv
tests/model/cor_model_test.sv
