+define+RESET_X_DUT=kythira_sf_unreset_output
-f tb/reset_x_kythira_sf.f
tests/cases/kythira_sf_unreset_output.sv
