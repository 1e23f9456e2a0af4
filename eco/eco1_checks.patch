--- a/scripts/check_selftest.py	2026-12-24 03:02:35.437701485 +0000
+++ b/scripts/check_selftest.py	2026-12-24 03:02:35.588958342 +0000
@@ -243,7 +243,7 @@
                               r"FAIL register u_report\.report_sent changes while u_report_clock_gate is closed",
                               args.work))
         shown.append(run_case("gate-hold-sram",
-                              check + ["--edit", "rtl/srs_back_end.sv", "129", " || report_busy;", ";",
+                              check + ["--edit", "rtl/srs_back_end.sv", "130", " || report_busy;", ";",
                                        "--work", os.path.join(args.work, "gate_hold_sram")],
                               r"FAIL SRAM u_history\.g_bank\[0\]\.u_sram\.u_macro is selected while "
                               r"u_history_clock_gate is closed", args.work))
--- a/tools/mutant_proofs.txt	2026-12-24 03:02:35.439916288 +0000
+++ b/tools/mutant_proofs.txt	2026-12-24 03:02:35.589170008 +0000
@@ -13,8 +13,8 @@
 
 # History SRAM accesses only with the history clock gate open
 edit history_ram_enable rtl/srs_history.sv  7   "input  logic         clk,"           "input  logic         clk, input logic ram_enable,"
-edit history_ram_enable rtl/srs_history.sv  253 ".ce    (bank_write || bank_read)," ".ce    ((bank_write || bank_read) && ram_enable),"
-edit history_ram_enable rtl/srs_back_end.sv 163 ".clk             (history_clock),"     ".clk             (history_clock), .ram_enable (history_clock_enable),"
+edit history_ram_enable rtl/srs_history.sv  276 ".ce    (clear_active || bank_write || bank_read)," ".ce    ((clear_active || bank_write || bank_read) && ram_enable),"
+edit history_ram_enable rtl/srs_back_end.sv 164 ".clk             (history_clock),"     ".clk             (history_clock), .ram_enable (history_clock_enable),"
 
 # -----------------------------------------------------------------------------
 # Obligations
