ECO 1 of release 1.1, testbench: the bench of the patched copy reads its
cases from build/eco1/src/tests/cases and expects ID 0x4D50_5402. The bench
and case notes describe the copy and the new phase_seed case.

--- a/tb/calpe_mpt_tb.sv
+++ b/tb/calpe_mpt_tb.sv
@@ -58,7 +58,7 @@
   localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h04C;
   localparam logic [11:0] REG_ECC_INJECT = 12'h050;
   localparam int REGISTERS = 21;
-  localparam logic [31:0] ID_VALUE = 32'h4D50_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4D50_5402;
   localparam logic [31:0] WARM_UP_BIT = 32'h0000_0100;
 
   // PORTS
@@ -146,7 +146,7 @@
   logic [35:0]  count_mem [2];
 
   string test_name = "";
-  string case_root = "tests/cases";
+  string case_root = "build/eco1/src/tests/cases";
   real   period_ns = 0.94118;
   bit    case_loaded = 1'b0;
   int    stim_lines = 0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,7 +1,7 @@
 Calpe-MPT testbench
 ===================
 
-``calpe_mpt_tb`` is the self-checking top-level testbench of ``calpe_mpt``. Each run plays one case of ``tests/cases`` on the four FFT streams, performs the case's register operations and resets through an AHB-Lite master of its own, and compares the sum beam and the steering bus with the reference model. Directed checks from the specification are added inside the runs where the vectors alone do not reach.
+``calpe_mpt_tb`` is the self-checking top-level testbench of ``calpe_mpt``. This is the bench of release 1.2 (ECO 1 of release 1.1), which stands in the ECO's patched copy in ``build/eco1/src``. Each run plays one case of the copy's ``build/eco1/src/tests/cases`` on the four FFT streams, performs the case's register operations and resets through an AHB-Lite master of its own, and compares the sum beam and the steering bus with the reference model. Directed checks from the specification are added inside the runs where the vectors alone do not reach.
 
 The design stands once, as ``dut``. The bench reads only the ports, so it runs unchanged on the RTL and on netlists.
 
@@ -49,7 +49,7 @@
      - first-bin skews of 0 to 3 and 16 cycles
      -
    * - ``+test=phase_seed``
-     - ``PILOT_PHASE`` and ``PRBS_SEED`` written inside symbols
+     - ``PILOT_PHASE`` and ``PRBS_SEED`` written inside symbols, a rewrite of the held offset that leaves the loop running, changes of bit 0 alone and of bit 1 alone that restart the warm-up
      -
    * - ``+test=framing``
      - one of each framing error, with recovery
@@ -144,16 +144,17 @@
 
 .. code-block:: sh
 
-   signoff run signoff/calpe_mpt.toml --only design,bench
+   make eco1-src
+   signoff run signoff/calpe_mpt_eco1.toml --only design,bench
 
-By hand, the bench builds with Verilator from the files of ``design.json``, the bench and the SRAM models:
+By hand, the bench builds with Verilator from the files of ``build/eco1/src/design.json``, the bench and the SRAM models, and runs from the project root:
 
 .. code-block:: sh
 
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module calpe_mpt_tb \
-       <fakeram_256x64.v> <fakeram_256x128.v> <ICGx1_ASAP7_75t_R model> <rtl files> tb/calpe_mpt_tb.sv
+       <fakeram_256x64.v> <fakeram_256x128.v> <ICGx1_ASAP7_75t_R model> <rtl files> build/eco1/src/tb/calpe_mpt_tb.sv
    obj_dir/Vcalpe_mpt_tb +test=workload +period_ns=0.94118
 
 Note that the kit's fakeram models OR each write into the old word. Sign-off corrects this, and a hand build must use models with a plain write. The kit has no Verilog model of the ICG cell, so a hand build also needs a behavioural one (a latch on the low phase of the clock, enabled by ``ENA | SE``).
 
-``+cases=<folder>`` reads the cases from another folder than ``tests/cases``. A run passes when its last line is ``BENCH PASS``. Otherwise it ends with ``BENCH FAIL`` and the error count, after the first ten mismatches.
+``+cases=<folder>`` reads the cases from another folder than ``build/eco1/src/tests/cases``. A run passes when its last line is ``BENCH PASS``. Otherwise it ends with ``BENCH FAIL`` and the error count, after the first ten mismatches.
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -7,6 +7,8 @@
     python3 model/gen_cases.py ecc ahb    # some of them
     python3 model/gen_cases.py --taps 5   # another interpolator size
 
+These are the cases of release 1.2 (ECO 1 of release 1.1), in the ECO's patched copy. Its generator, ``build/eco1/src/model/gen_cases.py``, writes the copy's own cases, because the output folder is found from the script's place. The files that differ from release 1.1's (``phase_seed``, and ``ahb`` for the ID) stand in ``eco/4_cases.patch``, which is made by diff after a run of that generator.
+
 The generator is deterministic (fixed seeds), so an unchanged model gives identical files. It stops with an error when a case breaks one of the timing rules below or no longer shows what it is meant to show (for example, a saturated accumulator in ``extremes``).
 
 Cases
@@ -27,8 +29,8 @@
      - 12
      - first-bin skews of 0, 1, 2, 3 and 16 cycles in several quadrant orders, at the shortest pitch that keeps 128 idle cycles on every stream
    * - ``phase_seed``
-     - 14
-     - a transmitter two symbols ahead of the input phase, ``PILOT_PHASE`` written as an offset inside a symbol, a new seed on the air and in ``PRBS_SEED`` from the same symbol, a second ``PILOT_PHASE`` write restarting the warm-up
+     - 32
+     - a transmitter two symbols ahead of the input phase, ``PILOT_PHASE`` written as an offset inside a symbol, a new seed on the air and in ``PRBS_SEED`` from the same symbol, a rewrite of the held offset that leaves the loop running, then two moves of the transmitter's pilots, each met by a ``PILOT_PHASE`` write in the symbol before that changes bit 0 alone or bit 1 alone and restarts the warm-up
    * - ``framing``
      - 17
      - seven drops (first inside a symbol, early last, missing last, valid gap, 127 idle cycles, skew of 17, a stray bin 127 idle cycles before a first), a first after exactly 128 idle cycles, a stray bin that is ignored, a drop during the playback of a symbol that runs the loop
