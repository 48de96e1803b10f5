# Directed refresh runs of the release 1.2 ECO (nk_refresh_tb with eco/tests.patch
# on the copy of make eco_src), one plusargs string per line: release 1.1's
# seven runs, unchanged, then the four-activate window (tFAW) runs.
# python3 scripts/run_directed.py --eco runs them all.
+test=oldest_row_bound +seed=21
+test=oldest_row_bound_fast +seed=27
+test=writes_across_refresh +seed=22
+test=refresh_rate_change +seed=23
+test=refresh_dfi_reset +seed=24
+test=refresh_core_reset +seed=25
+test=stream_2048 +seed=26
+test=tfaw_register +seed=31
+test=tfaw_reopen +seed=32
+test=tfaw_demand +seed=33
+test=tfaw_write_traffic +seed=34
+test=tfaw_rate_change +seed=35
+test=tfaw_dfi_reset +seed=36
+test=tfaw_rel11_software +seed=37
+test=tfaw_zero +seed=38
