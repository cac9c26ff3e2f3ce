diff -ru a/model/loksa_model.py b/model/loksa_model.py
--- a/model/loksa_model.py
+++ b/model/loksa_model.py
@@ -27,7 +27,7 @@
 REG_REVISION = 0x0C
 REG_ERR_MAX = 0x26
 
-REVISION = 0x0001
+REVISION = 0x0002
 
 SETTING_RESET = {
     0x10: 0x0010,  # CELL_LEN
diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -15,8 +15,8 @@
 from loksa_model import (NUM_BEAMS, VEL_LIMIT, CORDIC_TABLE, Chip, REG_CTRL, REG_STATUS, REG_IRQ_STATUS,  # noqa: E402
                          REG_IRQ_ENABLE, REG_BUF_ENS, REG_DROP_COUNT, REG_LOST_COUNT, REG_MALFORMED,
                          REG_OUTWIN_COUNT, REG_MISSED_PINGS, REG_ENS_COUNT, REG_REVISION, REG_ERR_MAX, REVISION,
-                         SETTING_NAMES, SETTING_RESET, cell_sums, cordic, correlation, estimate_cell, sample_word,
-                         velocity)
+                         SETTING_NAMES, SETTING_RESET, Settings, cell_sums, cordic, correlation, estimate_cell,
+                         sample_word, velocity)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -1428,11 +1428,157 @@
     return case
 
 
+
+# Trials with B in the est_tail case, as many as the bench's sweep takes (TAIL_ADAPT +
+# TAIL_BEFORE + TAIL_AFTER + 1); the bench checks the count
+TAIL_B_TRIALS = 41
+
+
+def case_est_tail():
+    """Ensembles that end while the estimation of the one before is finishing, with the buffer
+    not released: each is discarded and the buffer keeps the earlier ensemble (interface
+    specification, sections 3.4 and 3.7). Set A has 16 cells and set B one, so that B's ping
+    fits into A's estimation. B's VEL_SCALE and MATRIX differ from A's, so that A's last cells
+    show it if B's settings reach A's estimate or transform."""
+    case = Case("est_tail", 26)
+    a_cells, b_cells = 16, 1
+    small_setup(case, num_cells=a_cells, cell_len=4, short_lag=1, lag_mult=2, ens_pings=1,
+                tx_code_bits=0, tx_chip_len=1, tx_repeats=1, blank_len=0)
+    case.write(REG_IRQ_ENABLE, 0x0004)
+    steps = [0.09, -0.04, 0.13, -0.16]
+
+    # A's ping on RUN, from the reset set's timer; every later ping comes on SYNC_IN
+    case.start()
+    cfg_a = case.window()[0]
+    words_a = case.ping_words(beams_for(case, steps))
+    segment_a = case.ping(words_a, flags=0)
+    case.wait_estimate()
+    case.pin(PIN_ENS_READY, 1, 10)
+    case.all_results()
+
+    # B's set, written and committed by the bench in A's window
+    setting_b = len(case.settings)
+    changes_b = [(0x11, b_cells), (0x1E, 0x00C0), (0x30, -0x1800 & 0xFFFF), (0x3F, 0x2800)]
+    restore_a = [(addr, case.chip.regs[addr]) for addr, _ in changes_b]
+    case.settings += changes_b
+    regs_b = dict(case.chip.regs)
+    regs_b.update(changes_b)
+    cfg_b = Settings(regs_b)
+    # A's last cell estimated with B's set, or transformed with B's matrix, reads otherwise
+    last = [case.chip.sums[b][a_cells - 1] for b in range(NUM_BEAMS)]
+    mixed = copy.copy(cfg_a)
+    mixed.matrix = cfg_b.matrix
+    for cfg in (cfg_b, mixed):
+        assert estimate_cell(cfg, last)[0] != case.chip.result[2 * a_cells - 2]
+    length_b = cfg_b.window_length(0)
+    beams_b = [echo(case.rng, length_b, -steps[b], 1200, 40, case.rng.random()) for b in range(NUM_BEAMS)]
+    words_b = words_of(beams_b, case.rng)
+    segment_b = case.segment(words_b)
+    assert segment_b == segment_a + 1 and not cfg_a.bt_en and not cfg_b.bt_en
+
+    for trial in range(1 + TAIL_B_TRIALS):
+        with_b = trial > 0
+        for addr, value in restore_a:
+            case.write(addr, value)
+        case.ctrl(CTRL_RUN | CTRL_COMMIT | CTRL_RELEASE)
+        case.op(OP_HOOK, 9, setting_b | (0x8000 if with_b else 0), segment_a | len(changes_b) << 10)
+        case.chip.ping([w & 0xFFFF for w in words_a if w & VALID])
+        for addr, value in changes_b:
+            case.chip.write(addr, value)
+        case.chip.write(REG_CTRL, CTRL_RUN | CTRL_COMMIT)
+        if with_b:
+            # B estimated would overwrite A's first words with others
+            accepted = copy.deepcopy(case.chip)
+            accepted.held = 0
+            accepted.ping([w & 0xFFFF for w in words_b if w & VALID])
+            assert all(accepted.result[n] != case.chip.result[n] for n in range(2 * b_cells))
+            drops = case.chip.drop_count
+            case.chip.ping([w & 0xFFFF for w in words_b if w & VALID])
+            assert case.chip.drop_count == drops + 1
+        case.pin(PIN_ENS_READY, 1)
+        case.expect(REG_IRQ_STATUS, case.chip.irq_status, 0x0005)
+        case.expect(REG_DROP_COUNT, case.chip.drop_count)
+        case.buf_ens()
+        case.results(0, 2 * b_cells)
+        case.results(2 * a_cells - 2, 2)
+        case.write(REG_IRQ_STATUS, 0x0005)
+        case.chip.irq_status &= ~5
+
+    case.op(OP_HOOK, 10)
+    case.all_results()
+    case.counters()
+    return case
+
+
+def case_smp_ctrl():
+    """CTRL writes that set SMP_RST: RUN takes the write's bit 0, and COMMIT and RELEASE act as in
+    any CTRL write (interface specification, sections 4.2 and 4.3). Timer pings every 6,144
+    cycles; the transmit burst of 32 steps opens each window after the sample reset has ended."""
+    case = Case("smp_ctrl", 27)
+    steps = [0.05, -0.12, 0.08, -0.03]
+    small_setup(case, num_cells=1, cell_len=4, short_lag=1, lag_mult=2, ens_pings=1, ping_period=6, sync_en=0,
+                tx_code=0x9C63, tx_code_bits=15, tx_chip_len=2)
+    case.ctrl(CTRL_COMMIT)
+    case.op(OP_MARK, 2)
+    case.ctrl(CTRL_RUN)
+    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
+    case.wait_idle()
+
+    # SMP_RST alone clears RUN: no timer ping follows within 7,080 cycles
+    case.ctrl(CTRL_SMP_RST)
+    case.expect(REG_CTRL, 0)
+    case.op(OP_DELAY, 0, 0, 60000)
+    case.op(OP_RISES, 0, 0, 1)
+    case.wait_estimate()
+    case.pin(PIN_ENS_READY, 1, 10)
+    case.all_results()
+    case.buf_ens()
+
+    # SMP_RST with RELEASE lowers ENS_READY, and the next ensemble is taken
+    case.ctrl(CTRL_SMP_RST | CTRL_RELEASE)
+    case.pin(PIN_ENS_READY, 0, 3)
+    case.expect(REG_STATUS, 0, STATUS_BUF_HELD)
+
+    # SMP_RST with RUN sets RUN, and the timer's first ping starts
+    case.op(OP_MARK, 2)
+    case.ctrl(CTRL_RUN | CTRL_SMP_RST)
+    case.expect(REG_CTRL, CTRL_RUN)
+    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
+    case.ctrl(0)
+    case.op(OP_RISES, 0, 0, 1)
+    case.wait_estimate()
+    case.pin(PIN_ENS_READY, 1, 10)
+    case.all_results()
+    case.buf_ens()
+    case.expect(REG_DROP_COUNT, 0)
+    case.ctrl(CTRL_RELEASE)
+
+    # SMP_RST with COMMIT makes the staged set pending within 250 ns, in STATUS and in the next
+    # frame's status byte, and the next first ping takes it
+    case.setup(num_cells=3)
+    case.ctrl(CTRL_COMMIT | CTRL_SMP_RST)
+    case.op(OP_HOOK, 11, 0, 1)
+    case.op(OP_MARK, 2)
+    case.ctrl(CTRL_RUN)
+    assert case.window()[0].num_cells == 3
+    case.ping(case.ping_words(beams_for(case, steps)), flags=0)
+    case.ctrl(0)
+    case.op(OP_RISES, 0, 0, 1)
+    case.expect(REG_STATUS, 0, STATUS_CFG_PENDING)
+    case.wait_estimate()
+    case.pin(PIN_ENS_READY, 1, 10)
+    case.all_results()
+    case.buf_ens()
+    case.counters()
+    return case
+
+
 def main():
     CASES.mkdir(parents=True, exist_ok=True)
     for build in (case_workload, case_bottom, case_core_reset, case_smp_reset, case_spi_reset, case_spi_phase,
                   case_long_cell, case_est_overlap, case_mid_ensemble, case_hold, case_counters, case_timer,
-                  case_err_screen, case_err_overlap, case_err_reset):
+                  case_err_screen, case_err_overlap, case_err_reset, case_est_tail,
+                  case_smp_ctrl):
         build().write_files()
 
 
