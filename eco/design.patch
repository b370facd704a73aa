Release 3.1: the overflow and the SCLK and CCLK soft reset runs repeat on the cases of design review V2, each with its break placed where the search meets the false SOF.

diff --git a/design.json b/design.json
index 6431ad9..937c03b 100644
--- a/design.json
+++ b/design.json
@@ -94,15 +94,15 @@
       "+test=psk8_normal +sclk_ns=10.0",
       "+test=apsk16 +sclk_ns=10.0",
       "+test=pilots_off +sclk_ns=10.0",
-      "+test=overflow +sclk_ns=10.0",
-      "+test=soft_reset_sclk +sclk_ns=10.0",
-      "+test=soft_reset_cclk +sclk_ns=10.0",
+      "+test=overflow +sclk_ns=10.0 +then=overflow_56:16550:0,overflow_11:44000:30000",
+      "+test=soft_reset_sclk +sclk_ns=10.0 +then=overflow_14:43000:30000,resets_17:34200:30000,resets_20:11000:0",
+      "+test=soft_reset_cclk +sclk_ns=10.0 +then=overflow_4:350:0,resets_21:21000:0",
       "+test=soft_reset_dclk +sclk_ns=10.0",
       "+test=registers +sclk_ns=10.0",
       "+test=clock_stop +sclk_ns=10.0",
       "+test=resets"
     ],
-    "plusargs_note": "Each run gets CCLK's period from +period_ns (6.667 ns) and SCLK's from +sclk_ns=10.0, the 150 MHz grade's clocks; DCLK and PCLK keep the bench's 8.0 and 20.0 ns. Two runs derive SCLK from CCLK themselves and take no +sclk_ns: the workload sets SCLK to 1.5 CCLK periods (10.0005 ns), so that samples come at exactly one symbol per three core cycles, and the resets run sets SCLK to CCLK's period and PCLK to 2.7 of them, so that its reset releases and clock stops fall at fixed phases of CCLK, which its watchdog counts on."
+    "plusargs_note": "Each run gets CCLK's period from +period_ns (6.667 ns) and SCLK's from +sclk_ns=10.0, the 150 MHz grade's clocks; DCLK and PCLK keep the bench's 8.0 and 20.0 ns. Two runs derive SCLK from CCLK themselves and take no +sclk_ns: the workload sets SCLK to 1.5 CCLK periods (10.0005 ns), so that samples come at exactly one symbol per three core cycles, and the resets run sets SCLK to CCLK's period and PCLK to 2.7 of them, so that its reset releases and clock stops fall at fixed phases of CCLK, which its watchdog counts on. The overflow and the SCLK and CCLK soft reset runs then make the same run on the cases of design review finding V2 that +then lists, each after a chip reset, with the break at the given sample of the case, so that the search after it meets the slot where the data reaches the SOF threshold. Where that slot lies near the end of the case, the front end offers the case's first samples again after its last one without a reset (the third number), so that a lock taken there carries on into them."
   },
   "spec": "doc/interface.rst",
   "model": "model/maloja_sync.py",
