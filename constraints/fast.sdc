# Nakuru-HCS fast mode

set dfi_source      dfi_clk_fast
set dfi_other       dfi_clk_slow
set dfi_period      1250
set dfi_uncertainty 38
set dfi_budget      440

source [file join [file dirname [info script]] functional.sdc]
