diff --git a/model/loksa_model.py b/model/loksa_model.py
index d5dc49f..df78c0f 100644
--- a/model/loksa_model.py
+++ b/model/loksa_model.py
@@ -24,6 +24,10 @@ REG_MALFORMED = 0x08
 REG_OUTWIN_COUNT = 0x09
 REG_MISSED_PINGS = 0x0A
 REG_ENS_COUNT = 0x0B
+REG_REVISION = 0x0C
+REG_ERR_MAX = 0x26
+
+REVISION = 0x0001
 
 SETTING_RESET = {
     0x10: 0x0010,  # CELL_LEN
@@ -48,6 +52,7 @@ SETTING_RESET = {
     0x23: 0x0040,  # BT_LEN
     0x24: 0x0100,  # BT_THRESH
     0x25: 0x0010,  # BT_LEAD
+    0x26: 0x0000,  # ERR_MAX
 }
 for _k in range(16):
     SETTING_RESET[0x30 + _k] = 0x4000 if _k % 5 == 0 else 0x0000
@@ -58,7 +63,7 @@ SETTING_NAMES = {
     "tx_code": 0x18, "tx_code_bits": 0x19, "tx_chip_len": 0x1A, "tx_repeats": 0x1B,
     "tx_beam": 0x1C, "blank_len": 0x1D, "vel_scale": 0x1E, "corr_min": 0x1F,
     "amp_min": 0x20, "bt_en": 0x21, "bt_start": 0x22, "bt_len": 0x23,
-    "bt_thresh": 0x24, "bt_lead": 0x25,
+    "bt_thresh": 0x24, "bt_lead": 0x25, "err_max": 0x26,
 }
 
 
@@ -101,6 +106,7 @@ class Settings:
         self.bt_len = max(1, regs[0x23])
         self.bt_thresh = regs[0x24]
         self.bt_lead = regs[0x25]
+        self.err_max = min(regs[0x26], VEL_LIMIT)
         self.matrix = [[signed(regs[0x30 + 4 * r + j], 16) for j in range(4)] for r in range(4)]
         self.long_lag = self.short_lag * self.lag_mult
         self.eff_shift = effective_shift(self.shift, self.cell_len, self.ens_pings)
@@ -172,6 +178,13 @@ def transform(matrix, beam_vel):
             for r in range(4)]
 
 
+def screened(cfg, corr, amp, error):
+    """Screening of a cell on its beams' correlations and amplitudes and its error velocity."""
+    if any(corr[b] < cfg.corr_min or amp[b] < cfg.amp_min for b in range(NUM_BEAMS)):
+        return True
+    return cfg.err_max != 0 and abs(error) > cfg.err_max
+
+
 def estimate_cell(cfg, sums):
     """Result words 2c and 2c+1 from one cell's ensemble sums of the four beams."""
     beam_vel, corr, amp = [], [], []
@@ -183,7 +196,7 @@ def estimate_cell(cfg, sums):
         amp.append(amplitude(power))
         beam_vel.append(velocity(short_angle, long_angle, cfg.lag_mult, cfg.vel_scale))
     out = transform(cfg.matrix, beam_vel)
-    if any(corr[b] < cfg.corr_min or amp[b] < cfg.amp_min for b in range(NUM_BEAMS)):
+    if screened(cfg, corr, amp, out[3]):
         out = [SCREENED] * 4
     vel_word = 0
     for value in out:
@@ -344,6 +357,8 @@ class Chip:
         if refused(self.regs):
             self.cfg_err = 1
             return
+        # An accepted commit clears CFG_ERR (interface specification, section 3.6).
+        self.cfg_err = 0
         self.pending = Settings(self.regs)
 
     def status(self):
diff --git a/model/make_cases.py b/model/make_cases.py
index cc46328..2e93f13 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -4,6 +4,7 @@
 # ============================================================================
 
 import cmath
+import copy
 import math
 import random
 import shutil
@@ -11,9 +12,11 @@ import sys
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
-from loksa_model import (NUM_BEAMS, Chip, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,  # noqa: E402
-                         REG_BUF_ENS, REG_DROP_COUNT, REG_LOST_COUNT, REG_MALFORMED, REG_OUTWIN_COUNT,
-                         REG_MISSED_PINGS, REG_ENS_COUNT, SETTING_NAMES, SETTING_RESET, sample_word)
+from loksa_model import (NUM_BEAMS, VEL_LIMIT, CORDIC_TABLE, Chip, REG_CTRL, REG_STATUS, REG_IRQ_STATUS,  # noqa: E402
+                         REG_IRQ_ENABLE, REG_BUF_ENS, REG_DROP_COUNT, REG_LOST_COUNT, REG_MALFORMED,
+                         REG_OUTWIN_COUNT, REG_MISSED_PINGS, REG_ENS_COUNT, REG_REVISION, REG_ERR_MAX, REVISION,
+                         SETTING_NAMES, SETTING_RESET, cell_sums, cordic, correlation, estimate_cell, sample_word,
+                         velocity)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -331,6 +334,107 @@ def bottom_beams(case, steps, edges, weak=20, strong=1100, noise=6, burst=None):
     return beams
 
 
+# ----------------------------------------------------------------------------
+# Cells on a chosen error velocity
+# ----------------------------------------------------------------------------
+
+# Row 3 gives e = b0 + floor(b1 / 2) before its limit. Beam 1 at half gain reaches every
+# integer, where a beam velocity alone keeps one parity on each side of 0 (see reachable).
+ERROR_MATRIX = [[0x2000, -0x2000, 0, 0],
+                [0, 0, 0x2000, -0x2000],
+                [0x1000, 0x1000, 0x1000, 0x1000],
+                [0x4000, 0x2000, 0, 0]]
+
+# Cells of five samples with LONG_LAG = 2 hold two zero samples and three echo samples
+GUARDED = dict(cell_len=5, short_lag=1, lag_mult=2, shift=0, vel_scale=0xFFFF, matrix=ERROR_MATRIX)
+
+# Every bit of a 15-bit threshold is set in one of the two and clear in the other
+ERR_LOW = 0x2AAA
+ERR_HIGH = 0x5555
+
+
+def guarded_cell(rng, cfg, step, level):
+    """One beam's samples of one cell: LONG_LAG zeros, then an echo turning by step a sample.
+    Behind the zeros every lag product of the cell stays inside it."""
+    return [(0, 0)] * cfg.long_lag + echo(rng, cfg.cell_len - cfg.long_lag, step, level, 0.0, rng.random())
+
+
+def cell_velocity(cfg, cell, pings):
+    """Beam velocity of an ensemble whose pings all bring the same guarded cell."""
+    assert cfg.eff_shift == 0
+    r1re, r1im, rnre, rnim, _ = cell_sums(cfg, [(0, 0)] * cfg.long_lag + cell)[0]
+    short_angle, _ = cordic(pings * r1re, pings * r1im)
+    long_angle, _ = cordic(pings * rnre, pings * rnim)
+    return velocity(short_angle, long_angle, cfg.lag_mult, cfg.vel_scale)
+
+
+def reachable(cfg, target):
+    """Whether a beam velocity can come out at all. The CORDIC table sums to an even number, so
+    every angle is even, and with VEL_SCALE = 0xFFFF a positive velocity is then odd, any other even."""
+    assert cfg.vel_scale == 0xFFFF and sum(CORDIC_TABLE) % 2 == 0
+    return target % 2 == int(target > 0)
+
+
+def steered_cell(rng, cfg, target, pings):
+    """A guarded cell whose beam velocity is exactly target. Rounding the samples moves the
+    CORDIC angles by a few counts, so echoes are drawn around the nominal step until one lands."""
+    gain = cfg.long_lag * cfg.vel_scale
+    for _ in range(20000):
+        cell = guarded_cell(rng, cfg, (target + rng.uniform(-8.0, 8.0)) / gain, rng.uniform(1300, 1900))
+        if cell_velocity(cfg, cell, pings) == target:
+            return cell
+    raise AssertionError(f"no cell found for beam velocity {target}")
+
+
+def decorrelated_cell(rng, cfg):
+    """A guarded cell of independent samples, with a correlation below 100."""
+    while True:
+        cell = [(0, 0)] * cfg.long_lag + [(rng.randint(-1500, 1500), rng.randint(-1500, 1500))
+                                          for _ in range(cfg.cell_len - cfg.long_lag)]
+        r1re, r1im, _, _, power = cell_sums(cfg, [(0, 0)] * cfg.long_lag + cell)[0]
+        if correlation(cordic(r1re, r1im)[1], power) < 100:
+            return cell
+
+
+def error_beams(rng, cfg, plan, pings=1):
+    """Window samples of the four beams with one guarded cell for each (raw, kind) of plan.
+    raw is the cell's row 3 before its limit, or None for a free cell. kind "weak" gives
+    beam 2 an amplitude below 150, and "noisy" gives beam 3 a correlation below 100."""
+    assert cfg.matrix[3] == ERROR_MATRIX[3] and len(plan) == cfg.num_cells
+    beams = [[(0, 0)] * cfg.long_lag for _ in range(NUM_BEAMS)]
+    for raw, kind in plan:
+        if raw is None:
+            cells = [guarded_cell(rng, cfg, rng.uniform(-0.2, 0.2), rng.uniform(1300, 1900)) for _ in range(2)]
+        else:
+            # Beam 1 takes a third of a target beyond the limit and leans to the sign of other
+            # large ones, so that beam 0 stays within its own limit.
+            if abs(raw) > VEL_LIMIT:
+                centre = raw // 3
+            else:
+                centre = int((0 if abs(raw) < 16384 else math.copysign(4500, raw)) + rng.uniform(-1200, 1200))
+            half = next(h for h in (centre, centre + 1) if reachable(cfg, raw - h) and abs(raw - h) <= VEL_LIMIT)
+            cells = [steered_cell(rng, cfg, raw - half, pings),
+                     steered_cell(rng, cfg, 2 * half + 1 if half >= 0 else 2 * half, pings)]
+        level = 100 if kind == "weak" else rng.uniform(1300, 1900)
+        cells.append(guarded_cell(rng, cfg, rng.uniform(-0.2, 0.2), level))
+        if kind == "noisy":
+            cells.append(decorrelated_cell(rng, cfg))
+        else:
+            cells.append(guarded_cell(rng, cfg, rng.uniform(-0.2, 0.2), rng.uniform(1300, 1900)))
+        for b in range(NUM_BEAMS):
+            beams[b] += cells[b]
+
+    # every planned e, from the ensemble sums with no screening
+    unscreened = copy.copy(cfg)
+    unscreened.err_max = unscreened.corr_min = unscreened.amp_min = 0
+    sums = [cell_sums(cfg, beam) for beam in beams]
+    for c, (raw, _) in enumerate(plan):
+        cell = [[pings * part for part in sums[b][c]] for b in range(NUM_BEAMS)]
+        error = signed16(estimate_cell(unscreened, cell)[0])
+        assert raw is None or error == max(-VEL_LIMIT, min(VEL_LIMIT, raw)), (c, raw, error)
+    return beams
+
+
 # ----------------------------------------------------------------------------
 # Cases
 # ----------------------------------------------------------------------------
@@ -612,8 +716,9 @@ def case_spi_phase():
 
     # unnamed bits and unlisted addresses read 0
     for addr, value, seen in [(REG_IRQ_ENABLE, 0xFFFF, 0x000F), (0x1C, 0xFFFF, 0x0003), (0x17, 0xFFFE, 0x0000),
-                              (0x21, 0xFFFE, 0x0000), (REG_CTRL, 0x00E0, 0x0000), (0x0C, 0x1234, 0x0000),
-                              (0x2F, 0x1234, 0x0000), (0x47, 0x1234, 0x0000), (0xFF, 0x1234, 0x0000)]:
+                              (0x21, 0xFFFE, 0x0000), (REG_CTRL, 0x00E0, 0x0000), (0x0D, 0x1234, 0x0000),
+                              (0x27, 0x1234, 0x0000), (0x2F, 0x1234, 0x0000), (0x47, 0x1234, 0x0000),
+                              (0xFF, 0x1234, 0x0000)]:
         case.write(addr, value)
         case.expect(addr, seen)
     case.write(REG_IRQ_ENABLE, 0)
@@ -924,7 +1029,7 @@ def case_timer():
     case = Case("timer", 22)
     steps = [0.06, -0.03, 0.12, -0.09]
     set_a = dict(cell_len=5, num_cells=2, short_lag=2, lag_mult=3, shift=1, ens_pings=3, vel_scale=0x0280,
-                 corr_min=0, amp_min=0, bt_en=0, sync_en=0, ping_period=2, tx_code=0x0035, tx_code_bits=5,
+                 corr_min=0, amp_min=0, err_max=0, bt_en=0, sync_en=0, ping_period=2, tx_code=0x0035, tx_code_bits=5,
                  tx_chip_len=2, tx_repeats=2, tx_beam=1, blank_len=3, matrix=JANUS)
     set_b = dict(cell_len=6, num_cells=3, short_lag=100, lag_mult=6, shift=3, ens_pings=2, vel_scale=0x0100,
                  corr_min=200, amp_min=120, bt_en=1, bt_start=3, bt_len=9, bt_thresh=0x0200, bt_lead=2,
@@ -968,7 +1073,7 @@ def case_timer():
     set_c = dict(set_a, ping_period=4, bt_en=1, bt_start=4, bt_len=8, bt_thresh=0x0100, bt_lead=3, matrix=matrix_c)
     set_d = dict(cell_len=0xFFFA, num_cells=0x7D, short_lag=0x1FD, lag_mult=28, shift=30, ens_pings=252,
                  ping_period=0xFFFB, sync_en=1, tx_code=0xFFCA, tx_code_bits=10, tx_chip_len=253, tx_repeats=253,
-                 tx_beam=2, blank_len=0xFFFC, vel_scale=0xFD7F, corr_min=255, amp_min=255, bt_en=0,
+                 tx_beam=2, blank_len=0xFFFC, vel_scale=0xFD7F, corr_min=255, amp_min=255, err_max=0x0001, bt_en=0,
                  bt_start=0xFFFB, bt_len=0xFFF7, bt_thresh=0xFEFF, bt_lead=0xFFFC,
                  matrix=[[~value for value in row] for row in matrix_c])
     assert set(set_c) == set(set_d) == set(SETTING_NAMES) | {"matrix"}
@@ -1125,10 +1230,209 @@ def case_timer():
     return case
 
 
+def field(word, shift):
+    return (word >> shift) & 0xFF
+
+
+def case_err_screen():
+    case = Case("err_screen", 23)
+
+    # cells in groups that are read together
+    groups = {}
+    plan = []
+    for name, raws in [("low", [ERR_LOW - 1, ERR_LOW, ERR_LOW + 1, 1 - ERR_LOW, -ERR_LOW, -ERR_LOW - 1]),
+                       ("high", [ERR_HIGH - 1, ERR_HIGH, ERR_HIGH + 1, 1 - ERR_HIGH, -ERR_HIGH, -ERR_HIGH - 1]),
+                       ("small", [0, 1, -1, 2, -2]),
+                       ("top", [32766, -32766, 32767, -32767, 47000, -47000])]:
+        groups[name] = (len(plan), len(raws))
+        plan += [(raw, None) for raw in raws]
+    groups["mixed"] = (len(plan), 5)
+    plan += [(ERR_LOW + 1, "weak"), (5, "weak"), (-ERR_LOW - 1, "noisy"), (-5, "noisy"), (ERR_LOW, None)]
+
+    def read(*names):
+        for name in names:
+            first, count = groups[name]
+            case.results(2 * first, 2 * count)
+
+    def ensemble(*names, flags=PING_SYNC | PING_RATE):
+        case.ping(segment=segment, flags=flags)
+        case.wait_estimate()
+        read(*names)
+        case.release()
+
+    # reset values
+    case.expect(REG_ERR_MAX, 0)
+    case.expect(REG_REVISION, REVISION)
+
+    # ERR_MAX = 0 screens nothing
+    case.setup(num_cells=len(plan), ens_pings=1, **GUARDED, **QUICK_TX)
+    case.start()
+    cfg = case.window()[0]
+    segment = case.segment(case.ping_words(error_beams(case.rng, cfg, plan)))
+    ensemble("low", "high", "small", "top", "mixed", flags=PING_RATE)
+    first, _ = groups["mixed"]
+    quality = [case.chip.result[2 * (first + c) + 1] for c in range(4)]
+    assert field(quality[0], 16) < 150 and field(quality[1], 16) < 150
+    assert field(quality[2], 8) < 100 and field(quality[3], 8) < 100 and field(quality[2], 0) >= 150
+
+    # The staged value written after a commit waits for the next commit.
+    case.setup(err_max=ERR_LOW)
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    case.setup(err_max=ERR_HIGH)
+    case.expect(REG_ERR_MAX, ERR_HIGH)
+    case.expect(REG_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING | STATUS_CFG_ERR)
+    ensemble("low", "small")
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    ensemble("low", "high")
+
+    # A refused commit keeps the pending ERR_MAX of 1.
+    case.setup(err_max=1)
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    case.setup(err_max=0x7FFE, short_lag=100, lag_mult=6)
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    case.expect(REG_STATUS, STATUS_CFG_PENDING | STATUS_CFG_ERR, STATUS_CFG_PENDING | STATUS_CFG_ERR)
+    ensemble("small", "low")
+    case.setup(short_lag=1, lag_mult=2)
+
+    # two commits before a first ping: the later ERR_MAX wins
+    case.setup(err_max=5)
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    case.expect(REG_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING | STATUS_CFG_ERR)
+    case.setup(err_max=0x7FFE)
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    ensemble("top")
+
+    # Values above 32767 read back as written and are limited at the commit. 0xAAAA would
+    # screen the low group's upper cells if bit 15 were only dropped.
+    for value, names in [(0xFFFF, ("top", "high")), (0xAAAA, ("low", "top"))]:
+        case.setup(err_max=value)
+        case.ctrl(CTRL_RUN | CTRL_COMMIT)
+        case.expect(REG_ERR_MAX, value)
+        ensemble(*names)
+
+    # each rule alone and together
+    case.setup(err_max=ERR_LOW, corr_min=150, amp_min=150)
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    ensemble("mixed")
+
+    # Bottom-track results are not screened on e.
+    case.setup(err_max=1, corr_min=0, amp_min=0, bt_en=1, bt_start=0, bt_len=60, bt_thresh=0x0800, bt_lead=2)
+    case.write(REG_IRQ_ENABLE, 0x0002)
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    case.ping(case.ping_words(error_beams(case.rng, case.window()[0], plan)), flags=PING_SYNC | PING_LATENCY)
+    assert case.chip.bt_regs[0x46] & 1 and abs(signed16(case.chip.bt_regs[0x43])) > 1
+    case.write(REG_IRQ_STATUS, 0x0002)
+    case.wait_estimate()
+    read("small", "top")
+    case.counters()
+    return case
+
+
+def case_err_overlap():
+    case = Case("err_overlap", 24)
+    case.setup(num_cells=128, ens_pings=2, err_max=ERR_LOW, **GUARDED, **QUICK_TX)
+    case.start()
+
+    # The cells last estimated tell the two thresholds apart, the first of them at the boundary.
+    tail = [ERR_LOW - 1, ERR_LOW, -ERR_LOW, ERR_HIGH + 1, ERR_HIGH, -ERR_LOW - 1, -ERR_HIGH, ERR_LOW + 1]
+    plan = [(None, None)] * 120 + [(raw, None) for raw in tail]
+    segment = case.segment(case.ping_words(error_beams(case.rng, case.window()[0], plan, pings=2)))
+    case.ping(segment=segment, flags=PING_RATE)
+    case.wait_idle()
+
+    # a new ERR_MAX committed after the first ping waits for the next ensemble
+    case.setup(err_max=ERR_HIGH, ens_pings=1)
+    case.ctrl(CTRL_RUN | CTRL_COMMIT)
+    case.expect(REG_STATUS, STATUS_CFG_PENDING, STATUS_CFG_PENDING | STATUS_CFG_ERR)
+    case.expect(REG_ERR_MAX, ERR_HIGH)
+    case.ping(segment=segment, flags=PING_SYNC | PING_RATE)
+    case.wait_idle()
+
+    # The next ensemble's first ping takes the new set while the first ensemble's last cells
+    # are still being estimated with its own.
+    head = [ERR_HIGH - 1, ERR_HIGH, ERR_HIGH + 1, -ERR_HIGH, -ERR_HIGH - 1, ERR_LOW + 1, -ERR_LOW - 1, 0]
+    plan = [(raw, None) for raw in head] + [(None, None)] * 120
+    words = case.ping_words(error_beams(case.rng, case.window()[0], plan))
+    case.op(OP_PING, PING_SYNC | PING_BACKGROUND, 0, case.segment(words))
+    case.op(OP_HOOK, 7)
+    case.expect(REG_STATUS, STATUS_PING_ACTIVE, STATUS_CFG_PENDING | STATUS_PING_ACTIVE)
+    case.pin(PIN_ENS_READY, 1, 400)
+    case.results(240, 16)
+    case.buf_ens()
+    case.release()
+    case.op(OP_JOIN)
+    case.chip.ping([w & 0xFFFF for w in words if w & VALID])
+    case.wait_estimate()
+    case.pin(PIN_ENS_READY, 1, 100)
+    case.results(0, 16)
+    case.buf_ens()
+    case.counters()
+    return case
+
+
+def case_err_reset():
+    case = Case("err_reset", 25)
+
+    # REVISION ignores writes
+    case.expect(REG_REVISION, REVISION)
+    for value in (0xFFFE, 0x0000):
+        case.write(REG_REVISION, value)
+        case.expect(REG_REVISION, REVISION)
+    case.expect(REG_ERR_MAX, 0)
+
+    # ERR_MAX against its neighbours in the address map
+    neighbours = [(0x22, 0x1357), (0x24, 0x2468), (0x36, 0x0F0F), (REG_ERR_MAX, 0x6DB6)]
+    for addr, value in neighbours:
+        case.write(addr, value)
+    for addr in (0x27, 0x2E, 0x66, 0xA6):
+        case.write(addr, 0xFFFF)
+    for addr, value in neighbours:
+        case.expect(addr, value)
+    for addr in (0x0D, 0x0E, 0x27, 0x2C, 0x2E, 0x4C, 0x66, 0x8C, 0xA6):
+        case.expect(addr, 0)
+
+    # core reset in mid-window with ERR_MAX in effect
+    plan = [(raw, None) for raw in [ERR_LOW + 1, -ERR_LOW - 1, ERR_HIGH + 1, -ERR_HIGH - 1, 47000, -47000, 2, -2]] * 3
+    case.setup(num_cells=len(plan), ens_pings=1, err_max=ERR_LOW, **GUARDED, **QUICK_TX)
+    case.start()
+    beams = error_beams(case.rng, case.window()[0], plan)
+    case.op(OP_PING, PING_BACKGROUND, 0, case.segment(case.ping_words(beams)))
+    case.op(OP_DELAY, 0, 0, 1500)
+    case.ctrl(CTRL_CORE_RST)
+    case.op(OP_JOIN)
+    case.expect_range(REG_LOST_COUNT, 0, 8)
+    case.expect_range(REG_MALFORMED, 0, 2)
+    case.chip.reset()
+    for addr in (REG_ERR_MAX, 0x22, 0x24, 0x36):
+        case.expect(addr, SETTING_RESET[addr])
+    case.expect(REG_REVISION, REVISION)
+
+    # frames across the end of a core reset, then a quiet one
+    case.op(OP_HOOK, 8)
+    case.ctrl(CTRL_CORE_RST)
+    case.expect(REG_ERR_MAX, 0)
+
+    # RST_N with ERR_MAX staged
+    case.write(REG_ERR_MAX, 0x7FFF)
+    case.chip_reset()
+    case.expect(REG_ERR_MAX, 0)
+    case.expect(REG_REVISION, REVISION)
+
+    # a clean ensemble afterwards, with no screening on e
+    case.setup(num_cells=len(plan), ens_pings=1, **GUARDED, **QUICK_TX)
+    case.start()
+    case.ping(case.ping_words(error_beams(case.rng, case.window()[0], plan)), flags=PING_RATE)
+    case.wait_estimate()
+    case.all_results()
+    case.counters()
+    return case
+
+
 def main():
     CASES.mkdir(parents=True, exist_ok=True)
     for build in (case_workload, case_bottom, case_core_reset, case_smp_reset, case_spi_reset, case_spi_phase,
-                  case_long_cell, case_est_overlap, case_mid_ensemble, case_hold, case_counters, case_timer):
+                  case_long_cell, case_est_overlap, case_mid_ensemble, case_hold, case_counters, case_timer,
+                  case_err_screen, case_err_overlap, case_err_reset):
         build().write_files()
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 9a51997..552be26 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,7 @@ import random
 import unittest
 
 from loksa_model import (Chip, Pairing, Settings, SETTING_RESET, amplitude, bottom_track, cell_sums, cordic,
-                         correlation, effective_shift, estimate_cell, sample_word, transform, velocity)
+                         correlation, effective_shift, estimate_cell, sample_word, screened, transform, velocity)
 
 CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
 
@@ -15,7 +15,8 @@ CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
 def settings(**values):
     regs = dict(SETTING_RESET)
     names = {"cell_len": 0x10, "num_cells": 0x11, "short_lag": 0x12, "lag_mult": 0x13, "shift": 0x14,
-             "ens_pings": 0x15, "bt_en": 0x21, "bt_start": 0x22, "bt_len": 0x23, "bt_thresh": 0x24, "bt_lead": 0x25}
+             "ens_pings": 0x15, "bt_en": 0x21, "bt_start": 0x22, "bt_len": 0x23, "bt_thresh": 0x24, "bt_lead": 0x25,
+             "err_max": 0x26}
     for name, value in values.items():
         regs[names[name]] = value
     return Settings(regs)
@@ -91,6 +92,112 @@ class EstimateTest(unittest.TestCase):
         self.assertEqual(quality_word >> 56, correlation(cordic(1000, 0)[1], 100000))
 
 
+class ErrorScreenTest(unittest.TestCase):
+
+    CLEAN = ([200] * 4, [180] * 4)
+
+    def random_cell(self, rng):
+        return [[rng.randint(-2 ** 27, 2 ** 27), rng.randint(-2 ** 27, 2 ** 27), rng.randint(-2 ** 27, 2 ** 27),
+                 rng.randint(-2 ** 27, 2 ** 27), rng.randint(2 ** 26, 2 ** 28)] for _ in range(4)]
+
+    def test_threshold(self):
+        cfg = settings(err_max=100)
+        for error, expected in [(100, False), (-100, False), (101, True), (-101, True), (0, False), (99, False)]:
+            self.assertEqual(screened(cfg, *self.CLEAN, error), expected, error)
+
+    def test_zero_and_top(self):
+        for error in (1, -1, 32767, -32767):
+            self.assertFalse(screened(settings(err_max=0), *self.CLEAN, error))
+            self.assertFalse(screened(settings(err_max=32767), *self.CLEAN, error))
+        self.assertTrue(screened(settings(err_max=32766), *self.CLEAN, -32767))
+
+    def test_limit_at_commit(self):
+        chip = Chip()
+        for value, active in [(0xFFFF, 32767), (0x8000, 32767), (0xAAAA, 32767), (0x7FFF, 32767), (0x7FFE, 32766)]:
+            chip.write(0x26, value)
+            chip.write(0x01, 0x02)
+            self.assertEqual(chip.regs[0x26], value)
+            self.assertEqual(chip.pending.err_max, active)
+
+    def test_cell_words(self):
+        # a cell's own e as the threshold keeps it, one below screens it, the quality word stays
+        rng = random.Random(5)
+        matrix = [0x4000, 0x0000, 0x0000, 0x0000] + [0x1000, -0x0800, 0x2000, -0x3000] * 3
+        seen = set()
+        for _ in range(200):
+            cell = self.random_cell(rng)
+            cfg = settings()
+            cfg.matrix = [matrix[4 * r:4 * r + 4] for r in range(4)]
+            kept_velocity, kept_quality = estimate_cell(cfg, cell)
+            error = (kept_velocity & 0xFFFF) - ((kept_velocity & 0x8000) << 1)
+            if abs(error) < 2:
+                continue
+            seen.add(error > 0)
+            cfg.err_max = abs(error)
+            self.assertEqual(estimate_cell(cfg, cell), (kept_velocity, kept_quality))
+            cfg.err_max = abs(error) - 1
+            self.assertEqual(estimate_cell(cfg, cell), (0x8000800080008000, kept_quality))
+        self.assertEqual(seen, {False, True})
+
+    def test_rules_together(self):
+        rng = random.Random(6)
+        cell = self.random_cell(rng)
+        cfg = settings(err_max=1)
+        alone = estimate_cell(cfg, cell)
+        cfg.corr_min = 255
+        self.assertEqual(estimate_cell(cfg, cell), alone)
+        self.assertEqual(alone[0], 0x8000800080008000)
+
+    def test_bottom_track_not_screened(self):
+        cfg = settings(bt_en=1, bt_start=4, bt_len=8, bt_thresh=1, bt_lead=6, short_lag=1, lag_mult=2, num_cells=1,
+                       cell_len=4, err_max=1)
+        cfg.matrix = [[0x4000, 0x4000, 0x4000, 0x4000]] * 4
+        length = cfg.window_length(4)
+        loud = [(1, 1)] * 8 + [(300 if k % 2 else 0, 0 if k % 2 else 300) for k in range(length - 8)]
+        regs, _ = bottom_track(cfg, 4, [loud] * 4)
+        self.assertEqual(regs[0x46] & 1, 1)
+        self.assertGreater(abs(regs[0x43] - ((regs[0x43] & 0x8000) << 1)), 1)
+        self.assertNotEqual(regs[0x43], 0x8000)
+
+    def test_ensemble_keeps_its_value(self):
+        chip = Chip()
+        for addr, value in [(0x10, 4), (0x11, 1), (0x12, 1), (0x13, 2), (0x15, 2), (0x26, 3)]:
+            chip.write(addr, value)
+        chip.write(0x01, 3)
+        words = []
+        for k in range(6):
+            for beam in range(4):
+                words += [sample_word(beam, 0, 900 - 300 * k), sample_word(beam, 1, 200 * k)]
+        chip.ping(words)
+        chip.write(0x26, 0)
+        chip.write(0x01, 3)
+        chip.ping(words)
+        self.assertEqual(chip.ensemble_cfg.err_max, 3)
+        self.assertEqual(chip.result[0], 0x8000800080008000)
+        chip.write(0x01, 0x11)
+        chip.ping(words)
+        chip.ping(words)
+        self.assertEqual(chip.ensemble_cfg.err_max, 0)
+        self.assertNotEqual(chip.result[0] >> 48, 0x8000)
+
+    def test_accepted_commit_clears_cfg_err(self):
+        chip = Chip()
+        chip.write(0x12, 100)
+        chip.write(0x13, 10)
+        chip.write(0x01, 0x02)
+        self.assertEqual((chip.status() >> 1) & 1, 1)
+        chip.write(0x13, 2)
+        chip.write(0x01, 0x02)
+        self.assertEqual(chip.status() & 3, 1)
+
+    def test_reset(self):
+        chip = Chip()
+        chip.write(0x26, 0x1234)
+        chip.write(0x01, 0x02)
+        chip.reset()
+        self.assertEqual((chip.regs[0x26], chip.active.err_max, chip.pending), (0, 0, None))
+
+
 class SumTest(unittest.TestCase):
 
     def test_effective_shift(self):
