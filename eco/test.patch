--- a/model/tcpr_model.py
+++ b/model/tcpr_model.py
@@ -236,6 +236,157 @@
 
 
 # ============================================================================
+# APB register file
+# ============================================================================
+
+REG_CTRL = 0x000
+REG_ENERGY_SCALE = 0x004
+REG_PILOT_SPACING = 0x008
+REG_WEIGHT = 0x010
+REG_RELIABILITY = 0x080
+REG_THETA = 0x100
+REG_KAPPA = 0x104
+REG_GAIN = 0x108
+REG_PILOT_SLIPS = 0x10C
+REG_LOAD = 0x110
+STATUS_REGISTERS = (REG_THETA, REG_KAPPA, REG_GAIN, REG_PILOT_SLIPS, REG_LOAD)
+
+CTRL_APPLY = 1 << 0
+CTRL_ERROR = 1 << 8
+ADDRESS_MASK = 0xFFF
+
+
+class RegisterFile:
+    """Registers as seen at the APB port, one completed access at a time.
+
+    A transfer to the core ends only when complete_transfer() is called, and
+    a core request waiting while the APB side is idle is answered only by
+    serve_request(), because both depend on the phase of the two clocks.
+    """
+
+    def __init__(self, taps=9):
+        self.taps = taps
+        self.half = (taps - 1) // 2
+        self.wanted = False
+        self.apb_reset()
+
+    # A request of the core waits through an APB reset and is answered after it
+    def apb_reset(self):
+        default = Config.default(self.taps)
+        self.staging = {REG_ENERGY_SCALE: default.scale, REG_PILOT_SPACING: default.spacing}
+        for i, weight in enumerate(default.weights):
+            self.staging[REG_WEIGHT + 4 * i] = weight
+        for i, entry in enumerate(default.table):
+            self.staging[REG_RELIABILITY + 4 * i] = entry
+        self.applied = dict(self.staging)
+        self.status = {addr: 0 for addr in STATUS_REGISTERS}
+        self.error = 0
+        self.busy = False
+        self.queued = False
+
+    # A core reset leaves every APB register as it is. A transfer in flight
+    # serves the request that the core raises after it.
+    def core_reset(self):
+        if not self.busy:
+            self.wanted = True
+
+    def serve_request(self):
+        if self.wanted and not self.busy:
+            self.busy = True
+            self.wanted = False
+
+    def complete_transfer(self):
+        if not self.busy:
+            raise ValueError("no transfer in flight")
+        if self.queued:
+            self.queued = False
+            self.applied = dict(self.staging)
+            self.wanted = False
+        elif self.wanted:
+            self.wanted = False
+        else:
+            self.busy = False
+
+    def settle(self):
+        self.serve_request()
+        while self.busy:
+            self.complete_transfer()
+
+    def field_mask(self, addr):
+        """Writable bits of a register, None for a read-only one."""
+        if addr == REG_CTRL:
+            return CTRL_APPLY | CTRL_ERROR
+        if addr == REG_ENERGY_SCALE:
+            return 0xF
+        if addr == REG_PILOT_SPACING:
+            return 0xFF
+        if REG_WEIGHT <= addr <= REG_WEIGHT + 4 * self.half:
+            return 0x3F
+        if REG_RELIABILITY <= addr < REG_RELIABILITY + 4 * 32:
+            return 0x3F
+        return None
+
+    def listed(self, addr):
+        if addr & 3:
+            return False
+        return self.field_mask(addr) is not None or addr in STATUS_REGISTERS
+
+    def fails(self, addr, write):
+        addr &= ADDRESS_MASK
+        if not self.listed(addr):
+            return True
+        return write and self.field_mask(addr) is None
+
+    def value(self, addr):
+        if addr == REG_CTRL:
+            apply = CTRL_APPLY if self.busy or self.queued else 0
+            return apply | (CTRL_ERROR if self.error else 0)
+        if addr in self.staging:
+            return self.staging[addr]
+        return self.status[addr]
+
+    # An access that fails reads 0 and changes nothing, and CTRL.ERROR
+    # shows it from the next access on.
+    def read(self, addr):
+        """Read data and pslverr of a read."""
+        addr &= ADDRESS_MASK
+        if self.fails(addr, False):
+            self.error = 1
+            return 0, 1
+        return self.value(addr), 0
+
+    def write(self, addr, data):
+        """pslverr of a write."""
+        addr &= ADDRESS_MASK
+        if self.fails(addr, True):
+            self.error = 1
+            return 1
+        data &= self.field_mask(addr)
+        if addr != REG_CTRL:
+            self.staging[addr] = data
+            return 0
+        if data & CTRL_ERROR:
+            self.error = 0
+        if data & CTRL_APPLY:
+            if self.busy:
+                self.queued = True
+            else:
+                self.applied = dict(self.staging)
+                self.busy = True
+                self.wanted = False
+        return 0
+
+    def update_status(self, addr, value):
+        self.status[addr] = value & MASK32
+
+    def applied_config(self):
+        weights = [self.applied[REG_WEIGHT + 4 * i] for i in range(self.half + 1)]
+        table = [self.applied[REG_RELIABILITY + 4 * i] for i in range(32)]
+        return Config(self.applied[REG_ENERGY_SCALE], self.applied[REG_PILOT_SPACING],
+                      weights, table)
+
+
+# ============================================================================
 # Simulation
 # ============================================================================
 
--- a/model/test_tcpr_model.py
+++ b/model/test_tcpr_model.py
@@ -567,3 +567,176 @@
     assert result.history_wrapped
     assert result.range_ok
     assert result.sums == (0,) * 7
+
+
+# ============================================================================
+# APB register file
+# ============================================================================
+
+CTRL = model.REG_CTRL
+APPLY = model.CTRL_APPLY
+ERROR = model.CTRL_ERROR
+
+# Unlisted addresses, writes to read-only registers and unaligned accesses
+FAILING_ACCESSES = [
+    ("unlisted", False, 0x00C), ("unlisted", False, 0x114), ("unlisted", False, 0xFFC),
+    ("unlisted", True, 0x00C), ("unlisted", True, 0x200),
+    ("read-only", True, model.REG_THETA), ("read-only", True, model.REG_KAPPA),
+    ("read-only", True, model.REG_GAIN), ("read-only", True, model.REG_PILOT_SLIPS),
+    ("read-only", True, model.REG_LOAD),
+    ("unaligned", False, 0x001), ("unaligned", False, 0x002), ("unaligned", False, 0x107),
+    ("unaligned", True, 0x001), ("unaligned", True, 0x006),
+]
+
+
+def access(registers, write, addr, data=0):
+    if write:
+        return 0, registers.write(addr, data)
+    return registers.read(addr)
+
+
+def ctrl(registers):
+    value, error = registers.read(CTRL)
+    assert error == 0
+    return value
+
+
+def test_register_map_errors():
+    """Only listed, aligned addresses answer, and read-only ones refuse writes."""
+    for taps in (5, 9, 13):
+        registers = model.RegisterFile(taps)
+        half = (taps - 1) // 2
+        listed = [0x000, 0x004, 0x008] + [0x010 + 4 * i for i in range(half + 1)]
+        listed += [0x080 + 4 * i for i in range(32)] + list(model.STATUS_REGISTERS)
+        for addr in range(0x1000):
+            expected = addr not in listed
+            assert registers.fails(addr, False) == expected
+            assert registers.fails(addr, True) == (expected or addr in model.STATUS_REGISTERS)
+        assert registers.read(0x010 + 4 * (half + 1)) == (0, 1)
+
+
+def test_error_reset_value():
+    registers = model.RegisterFile(5)
+    assert registers.read(CTRL) == (0, 0)
+
+
+@pytest.mark.parametrize("kind, write, addr", FAILING_ACCESSES)
+def test_error_set_by_failing_access(kind, write, addr):
+    """Each kind of failing access sets CTRL.ERROR, and reads 0 itself."""
+    registers = model.RegisterFile(5)
+    assert access(registers, write, addr, 0xFFFFFFFF) == (0, 1)
+    assert ctrl(registers) == ERROR
+
+    # set again while set, and still read as 0
+    assert access(registers, write, addr, 0xFFFFFFFF) == (0, 1)
+    assert ctrl(registers) == ERROR
+
+
+def test_failing_access_changes_nothing_else():
+    registers = model.RegisterFile(5)
+    registers.update_status(model.REG_THETA, 0x0007_1234)
+    staging = dict(registers.staging)
+    assert registers.write(0x001, APPLY | ERROR) == 1
+    assert registers.write(0x006, 0x3) == 1
+    assert registers.write(0x01C, 0x3) == 1
+    assert registers.write(model.REG_THETA, 0x5555) == 1
+    assert registers.staging == staging
+    assert not registers.busy
+    assert registers.read(model.REG_THETA) == (0x0007_1234, 0)
+    assert ctrl(registers) == ERROR
+
+
+@pytest.mark.parametrize("data", (ERROR, ERROR | 0xFFFF_FE00, 0xFFFF_FFFF & ~APPLY))
+def test_error_write_one_clears(data):
+    registers = model.RegisterFile(5)
+    registers.read(0x00C)
+    assert registers.write(CTRL, data) == 0
+    assert ctrl(registers) == 0
+
+
+@pytest.mark.parametrize("data", (0, 0xFFFF_FEFE))
+def test_error_write_zero_keeps(data):
+    registers = model.RegisterFile(5)
+    registers.read(0x00C)
+    assert registers.write(CTRL, data) == 0
+    assert ctrl(registers) == ERROR
+
+
+def test_error_write_zero_keeps_and_applies():
+    registers = model.RegisterFile(5)
+    registers.write(model.REG_ENERGY_SCALE, 5)
+
+    # an error, then an apply that keeps it
+    registers.write(model.REG_THETA, 0)
+    assert registers.write(CTRL, APPLY) == 0
+    assert ctrl(registers) == ERROR | APPLY
+    assert registers.applied_config().scale == 5
+    registers.complete_transfer()
+    assert ctrl(registers) == ERROR
+
+
+def test_error_kept_by_core_reset():
+    registers = model.RegisterFile(5)
+    registers.write(0x114, 1)
+    registers.core_reset()
+    assert ctrl(registers) == ERROR
+    registers.serve_request()
+    assert ctrl(registers) == ERROR | APPLY
+    registers.complete_transfer()
+    assert ctrl(registers) == ERROR
+
+
+def test_apply_in_core_reset_serves_request():
+    """An apply while the core is in reset is the transfer that answers it."""
+    registers = model.RegisterFile(5)
+    registers.core_reset()
+    registers.write(CTRL, APPLY)
+    registers.write(CTRL, APPLY | ERROR)
+    registers.complete_transfer()
+    assert ctrl(registers) == APPLY
+    registers.complete_transfer()
+    assert ctrl(registers) == 0
+    assert not registers.wanted
+
+
+def test_error_cleared_by_apb_reset():
+    registers = model.RegisterFile(5)
+    registers.read(0x003)
+    registers.write(model.REG_PILOT_SPACING, 16)
+    registers.apb_reset()
+    assert ctrl(registers) == 0
+    assert registers.read(model.REG_PILOT_SPACING) == (0x20, 0)
+
+
+def test_error_and_clear_back_to_back():
+    """The later of the two accesses decides."""
+    registers = model.RegisterFile(5)
+    registers.read(0x00C)
+    registers.write(CTRL, ERROR)
+    assert ctrl(registers) == 0
+
+    registers.write(CTRL, ERROR)
+    registers.read(0x00C)
+    assert ctrl(registers) == ERROR
+
+
+def test_error_cleared_while_apply_queued():
+    """Bits 0 and 8 in one write during a transfer: ERROR clears, one apply queues."""
+    registers = model.RegisterFile(5)
+    registers.write(CTRL, APPLY)
+    registers.write(model.REG_ENERGY_SCALE, 6)
+    registers.write(0x002, 0)
+    assert ctrl(registers) == ERROR | APPLY
+    assert registers.write(CTRL, APPLY | ERROR) == 0
+    assert ctrl(registers) == APPLY
+    assert registers.queued
+    assert registers.applied_config().scale == 8
+
+    # the queued apply copies the staging registers as they are then
+    registers.write(model.REG_ENERGY_SCALE, 7)
+    registers.write(CTRL, APPLY | ERROR)
+    registers.complete_transfer()
+    assert registers.applied_config().scale == 7
+    assert ctrl(registers) == APPLY
+    registers.complete_transfer()
+    assert ctrl(registers) == 0
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -16,7 +16,7 @@
 CASES = ROOT / "tests" / "cases"
 sys.path.insert(0, str(ROOT))
 
-from model.tcpr_model import Config, simulate  # noqa: E402
+from model.tcpr_model import CTRL_APPLY, CTRL_ERROR, Config, RegisterFile, simulate  # noqa: E402
 
 
 # =============================================================================
@@ -140,6 +140,13 @@
 OP_LOAD = 8
 OP_END = 9
 OP_WRITE_RESET = 10
+OP_RESET_ACCESS = 11
+
+# mode bits of a script line: pslverr expected, then a held write or a read
+# that drives ones on apb_pwdata
+MODE_ERROR = 1
+MODE_WRITE = 2
+MODE_READ_DATA_ONES = 2
 
 LOAD_BASE = 0
 LOAD_POLL = 1
@@ -359,6 +366,7 @@
         self.epochs = []
         self.apb_time = 12 * PCLK_CYCLES
         self.staging = config_registers(default_config())
+        self.registers = RegisterFile(TAPS)
         self.procedural = None
         self.throughput = None
         self.notes = []
@@ -382,6 +390,7 @@
             self.cycles.append((0, valid, pilot, data))
         if self.epochs:
             self.epochs[-1].end = start
+        self.registers.core_reset()
         epoch = Epoch(start, self.now + BEAT0_DELAY)
         self.epochs.append(epoch)
         return epoch
@@ -421,27 +430,78 @@
     def wait_pclk(self, count):
         self.command(OP_WAIT_PCLK, param=count, cost=count * PCLK_CYCLES)
 
-    def write(self, addr, data, error=0, track=True):
-        self.command(OP_WRITE, mode=error, addr=addr, data=data, cost=ACCESS_CYCLES)
-        if track and not error and addr in self.staging:
+    def expect_error(self, what, addr, error, fault):
+        if error is not None and error != fault:
+            raise ValueError(f"{self.name}: {what} {addr:03x} gives pslverr {fault} in the model, "
+                             f"{error} in the script")
+
+    def write(self, addr, data, error=None, track=True):
+        fault = self.registers.write(addr, data)
+        self.expect_error("write", addr, error, fault)
+        self.command(OP_WRITE, mode=MODE_ERROR if fault else 0, addr=addr, data=data,
+                     cost=ACCESS_CYCLES)
+        if track and not fault and addr in self.staging:
             self.staging[addr] = data & self.field_mask(addr)
 
-    def read(self, addr, data, mask=0xFFFFFFFF, error=0):
-        self.command(OP_READ, mode=error, addr=addr, data=data, mask=mask, cost=ACCESS_CYCLES)
+    def read(self, addr, data=None, mask=0xFFFFFFFF, error=None, data_ones=False):
+        """A read checked against data, or against the model where data is None."""
+        value, fault = self.registers.read(addr)
+        self.expect_error("read", addr, error, fault)
+        self.check_value(addr, data, value, mask, fault)
+        if data is None:
+            data = value
+        mode = (MODE_ERROR if fault else 0) | (MODE_READ_DATA_ONES if data_ones else 0)
+        self.command(OP_READ, mode=mode, addr=addr, data=data, mask=mask, cost=ACCESS_CYCLES)
+
+    # The model knows CTRL.ERROR, the staging registers and every failing
+    # access exactly. CTRL.APPLY and the status copies follow the core's
+    # timing, so a script value for them is not checked here.
+    def check_value(self, addr, data, value, mask, fault):
+        if data is None:
+            return
+        if fault or addr in self.staging:
+            known = mask
+        elif addr == CTRL:
+            known = mask & CTRL_ERROR
+        else:
+            known = 0
+        if (data ^ value) & known:
+            raise ValueError(f"{self.name}: read {addr:03x} expects {data:x}, "
+                             f"the model gives {value:x}")
 
     def poll(self, addr, data, mask=0xFFFFFFFF, tries=12):
         self.command(OP_POLL, addr=addr, param=tries, data=data, mask=mask,
                      cost=tries * POLL_CYCLES)
+        if addr == CTRL and mask & CTRL_APPLY and not data & CTRL_APPLY:
+            self.registers.settle()
 
     def apb_reset(self, length=APB_RESET_CYCLES):
         self.command(OP_APB_RESET, param=length, cost=(length + 3) * PCLK_CYCLES)
         self.staging = config_registers(default_config())
+        self.registers.apb_reset()
 
     def write_reset(self, addr, data, delay_ps, length=APB_RESET_CYCLES):
         """A write with the APB reset asserted delay_ps from its completing edge."""
         self.command(OP_WRITE_RESET, addr=addr, param=length, data=data, mask=delay_ps,
                      cost=(length + 4) * PCLK_CYCLES)
+        if delay_ps >= 0 and self.registers.write(addr, data):
+            raise ValueError(f"{self.name}: write {addr:03x} ahead of a reset fails in the model")
         self.staging = config_registers(default_config())
+        self.registers.apb_reset()
+
+    def reset_access(self, addr, data=0, write=False, length=APB_RESET_CYCLES):
+        """An access held through an APB reset, which completes after the reset."""
+        self.staging = config_registers(default_config())
+        self.registers.apb_reset()
+        if write:
+            fault = self.registers.write(addr, data)
+            if not fault and addr in self.staging:
+                self.staging[addr] = data & self.field_mask(addr)
+        else:
+            data, fault = self.registers.read(addr)
+        mode = (MODE_ERROR if fault else 0) | (MODE_WRITE if write else 0)
+        self.command(OP_RESET_ACCESS, mode=mode, addr=addr, param=length, data=data,
+                     mask=0xFFFFFFFF, cost=(length + 6) * PCLK_CYCLES)
 
     def coef(self, addr, true_value=0, tolerance=None, signed_value=False):
         self.command(OP_COEF, mode=1 if signed_value else 0, addr=addr, data=true_value,
@@ -1085,7 +1145,7 @@
     run.read(RELIABILITY + 4 * 3, 0)
     run.write(RELIABILITY + 4 * 3, 57)
     run.write(CTRL, 0, track=False)
-    run.read(CTRL, 0)
+    run.read(CTRL, CTRL_ERROR)
 
     # epoch 0: staging in mid-traffic, apply, staging writes in flight
     run.beats(channel.beats(3000))
@@ -1388,6 +1448,157 @@
 
 
 # =============================================================================
+# error_flag
+# =============================================================================
+
+# unlisted addresses, writes to read-only registers and unaligned accesses
+def failing_accesses():
+    unlisted = [(False, 0x00C), (False, WEIGHT + 4 * (HALF + 1)), (False, 0x114),
+                (False, 0xFFC), (True, 0x00C), (True, WEIGHT + 4 * (HALF + 1)), (True, 0x800)]
+    read_only = [(True, addr) for addr in (THETA, KAPPA, GAIN, PILOT_SLIPS, LOAD)]
+    unaligned = [(False, 0x001), (False, 0x002), (False, 0x003), (False, 0x107),
+                 (True, 0x001), (True, 0x102), (True, 0x006), (True, RELIABILITY + 4 * 7 + 3)]
+    return unlisted + read_only + unaligned
+
+
+ERROR_CORE_HOLD = 200
+
+
+# A failing write carries ones, so that it would also clear CTRL.ERROR,
+# apply or change a staging register if it were taken.
+def failing_access(run, write, addr):
+    if write:
+        run.write(addr, 0xFFFFFFFF)
+    else:
+        run.read(addr, data_ones=True)
+
+
+def run_error_flag():
+    run = Run("error_flag", 3300, 112)
+    power_up(run, idle_beats(40))
+
+    # The core's own request after power-up is answered once the APB side
+    # is out of reset, so CTRL.APPLY is polled only after that.
+    run.at(run.beat_cycle(200))
+    run.poll(CTRL, 0, CTRL_APPLY)
+    run.read(CTRL)
+
+    # Each failing access sets the flag from the next access on, and a
+    # write of CTRL with bit 8 = 1 clears it. A read of CTRL that drives
+    # ones on apb_pwdata must not clear it.
+    for write, addr in failing_accesses():
+        failing_access(run, write, addr)
+        run.read(CTRL, data_ones=True)
+        run.read(CTRL, data_ones=True)
+        run.write(CTRL, CTRL_ERROR)
+        run.read(CTRL, data_ones=True)
+
+    # with the flag set, a failing access still reads 0 and changes nothing
+    run.read(0x00C)
+    for write, addr in failing_accesses():
+        failing_access(run, write, addr)
+    for addr in (ENERGY_SCALE, PILOT_SPACING, WEIGHT + 4 * HALF, RELIABILITY + 4 * 7):
+        run.read(addr)
+    run.read(CTRL)
+
+    # bit 8 written to any register but CTRL leaves the flag set
+    for addr in (ENERGY_SCALE, PILOT_SPACING, WEIGHT, RELIABILITY + 4 * 31):
+        run.write(addr, CTRL_ERROR | run.registers.value(addr))
+    run.read(CTRL)
+
+    # writes with bit 8 = 0 keep the flag, and one of them applies
+    run.write(CTRL, 0)
+    run.read(CTRL)
+    run.write(CTRL, 0xFFFFFEFE)
+    run.read(CTRL)
+    run.write(CTRL, 0xFFFFFEFF)
+    run.read(CTRL)
+    run.poll(CTRL, 0, CTRL_APPLY)
+    run.read(CTRL)
+
+    # error and clear back to back, in both orders
+    run.write(CTRL, CTRL_ERROR)
+    run.read(0x00C)
+    run.read(CTRL)
+    run.read(0xFFC)
+    run.write(CTRL, CTRL_ERROR)
+    run.read(CTRL)
+    run.write(THETA, 0)
+    run.write(CTRL, 0xFFFFFFFE)
+    run.write(0x003, 0)
+    run.read(CTRL)
+
+    # Bits 0 and 8 together while a transfer is in flight: ERROR clears and
+    # one apply is queued, so the core loads twice. The write follows the
+    # apply at once because the transfer takes longer than one access.
+    run.read(0x00C)
+    run.load(LOAD_BASE)
+    run.apply()
+    run.write(CTRL, CTRL_APPLY | CTRL_ERROR)
+    run.read(CTRL)
+    run.poll(CTRL, 0, CTRL_APPLY)
+    run.load(LOAD_POLL, 0, 2)
+    run.read(CTRL)
+
+    # The APB reset clears the flag, and an access held through the reset
+    # completes after it with the outcome of its address.
+    run.read(0x00C)
+    run.read(CTRL)
+    run.apb_reset()
+    run.read(CTRL)
+    run.read(0x002)
+    run.read(CTRL)
+    run.reset_access(CTRL)
+    run.read(CTRL)
+    run.reset_access(0x00C)
+    run.read(CTRL)
+    run.reset_access(ENERGY_SCALE, 0x3, write=True)
+    run.read(CTRL)
+    run.read(ENERGY_SCALE)
+    run.reset_access(THETA, 0x1, write=True)
+    run.read(CTRL)
+    run.write(ENERGY_SCALE, 8)
+
+    # The core reset keeps the flag. Of an apply and a write of bits 0 and 8
+    # while the core is in reset, the first transfer waits for the core and
+    # serves its own request, and the second is queued behind it.
+    run.read(0x00C)
+    reset_cycle = run.free_at() + 10
+    run.beats(idle_beats(reset_cycle - run.now))
+    run.core_reset(ERROR_CORE_HOLD, idle_beats(ERROR_CORE_HOLD))
+    run.at(reset_cycle + 2)
+    run.read(CTRL, mask=CTRL_ERROR)
+    run.apply()
+    run.read(CTRL)
+    run.write(CTRL, CTRL_APPLY | CTRL_ERROR)
+    run.read(CTRL)
+    run.read(LOAD + 2)
+    run.read(CTRL)
+    if run.free_at() > reset_cycle + ERROR_CORE_HOLD:
+        raise ValueError("error_flag: accesses run past the core reset")
+    run.beats(idle_beats(400))
+    run.at(run.beat_cycle(0))
+    run.read(CTRL, mask=CTRL_ERROR)
+    run.poll(CTRL, 0, CTRL_APPLY)
+    run.poll(LOAD, 2 << 24, 0xFF000000)
+    run.read(CTRL)
+    run.read(LOAD, 2 << 24, 0xFF000000)
+
+    # a core reset at its minimum length, with an access in the first cycle after it
+    reset_cycle = run.free_at() + 10
+    run.beats(idle_beats(reset_cycle - run.now))
+    run.core_reset(CORE_RESET_CYCLES, idle_beats(CORE_RESET_CYCLES))
+    run.at(run.beat_cycle(-BEAT0_DELAY))
+    run.read(CTRL, mask=CTRL_ERROR)
+    run.poll(CTRL, 0, CTRL_APPLY)
+    run.read(CTRL)
+    run.write(CTRL, CTRL_ERROR)
+    run.read(CTRL)
+    run.beats(idle_beats(max(0, run.free_at() - run.now) + 16 * 8 + LATENCY_MAX))
+    return run
+
+
+# =============================================================================
 # Main
 # =============================================================================
 
@@ -1403,6 +1614,7 @@
     "apb_reset": run_apb_reset,
     "both_resets": run_both_resets,
     "gaps": run_gaps,
+    "error_flag": run_error_flag,
 }
 
 
--- a/tb/tramore_cpr_tb.sv
+++ b/tb/tramore_cpr_tb.sv
@@ -104,6 +104,7 @@
   // ===========================================================================
 
   string       test_name;
+  string       cases;
   string       folder;
   real         period_ns;
   int unsigned cycle;
@@ -393,7 +394,7 @@
     int waits;
     apb_paddr   = addr;
     apb_pwrite  = write;
-    apb_pwdata  = write ? wdata : 32'h0;
+    apb_pwdata  = wdata;
     apb_psel    = 1'b1;
     apb_penable = 1'b0;
     @(negedge pclk);
@@ -429,9 +430,11 @@
       fail($sformatf("APB write %h: pslverr %b, expected %b", addr, error, expect_error));
   endtask
 
-  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error);
+  // A read can drive ones on apb_pwdata, which the register file must ignore
+  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error,
+                          input bit data_ones = 1'b0);
     logic error;
-    apb_access(1'b0, addr, 32'h0, data, error);
+    apb_access(1'b0, addr, data_ones ? 32'hFFFF_FFFF : 32'h0, data, error);
     if (error !== expect_error)
       fail($sformatf("APB read %h: pslverr %b, expected %b", addr, error, expect_error));
   endtask
@@ -500,6 +503,49 @@
     apb_waits_allowed = 4;
   endtask
 
+  // An access held on the bus through an APB reset that asserts in its
+  // access phase. It must wait out the reset and complete after it.
+  task automatic apb_reset_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                                  input int unsigned length, output logic [31:0] rdata,
+                                  output logic error);
+    int waits;
+    apb_paddr   = addr;
+    apb_pwrite  = write;
+    apb_pwdata  = write ? wdata : 32'h0;
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    presetn     = 1'b0;
+    for (int k = 0; k < length; k++) begin
+      #2.3;
+      if (apb_pready !== 1'b0)
+        fail($sformatf("APB reset: pready %b in reset cycle %0d of a held access", apb_pready, k));
+      @(negedge pclk);
+    end
+    presetn = 1'b1;
+    waits = 0;
+    forever begin
+      #2.3;
+      if (apb_pready === 1'b1)
+        break;
+      if (apb_pready !== 1'b0)
+        fail($sformatf("APB held access %h: pready is %b", addr, apb_pready));
+      waits++;
+      if (waits > 4) begin
+        fail($sformatf("APB held access %h: %0d wait states after the reset", addr, waits));
+        break;
+      end
+      @(negedge pclk);
+    end
+    rdata = apb_prdata;
+    error = apb_pslverr;
+    @(negedge pclk);
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+  endtask
+
   // ===========================================================================
   // Script
   // ===========================================================================
@@ -514,6 +560,7 @@
   localparam int OP_LOAD       = 8;
   localparam int OP_END        = 9;
   localparam int OP_WRITE_RESET = 10;
+  localparam int OP_RESET_ACCESS = 11;
 
   function automatic int epoch_at(input int unsigned c);
     for (int e = 0; e < epoch_count; e++)
@@ -566,7 +613,7 @@
         OP_WRITE:
           apb_write(addr, data, mode[0]);
         OP_READ: begin
-          apb_read(addr, value, mode[0]);
+          apb_read(addr, value, mode[0], mode[1]);
           if ((value & mask) !== (data & mask))
             fail($sformatf("APB read %h: %h, expected %h (mask %h)", addr, value, data, mask));
         end
@@ -585,6 +632,15 @@
           apb_reset(param);
         OP_WRITE_RESET:
           apb_write_reset(addr, data, param, int'($signed(mask)));
+        OP_RESET_ACCESS: begin
+          logic fault;
+          apb_reset_access(mode[1], addr, data, param, value, fault);
+          if (fault !== mode[0])
+            fail($sformatf("APB held %s %h: pslverr %b, expected %b", mode[1] ? "write" : "read",
+                           addr, fault, mode[0]));
+          if (!mode[1] && (value & mask) !== (data & mask))
+            fail($sformatf("APB held read %h: %h, expected %h (mask %h)", addr, value, data, mask));
+        end
         OP_COEF: begin
           apb_read(addr, value, 1'b0);
           e = epoch_at(cycle);
@@ -853,7 +909,9 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    folder = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    folder = {cases, "/", test_name};
     load_cases();
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.941;
