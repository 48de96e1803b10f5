# Nakuru-HCS slow mode

set dfi_source      dfi_clk_slow
set dfi_other       dfi_clk_fast
set dfi_period      2500
set dfi_uncertainty 75
set dfi_budget      875

source [file join [file dirname [info script]] functional.sdc]
