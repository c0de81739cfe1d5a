+define+RESET_X_DUT=sf_bank_unreset_output
-f tb/reset_x_sf_bank.f
tests/cases/sf_bank_unreset_output.sv
