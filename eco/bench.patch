diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,7 +38,8 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=lookup", "+test=meter", "+test=gate", "+test=timestep", "+test=counters", "+test=reset_core", "+test=reset_apb", "+test=config_race", "+test=meter_sweep", "+test=edges"]
+    "plusargs": ["+test=workload", "+test=lookup", "+test=meter", "+test=gate", "+test=timestep", "+test=counters", "+test=reset_core", "+test=reset_apb", "+test=config_race", "+test=meter_sweep", "+test=edges",
+                 "+test=onwire"]
   },
   "spec": "doc/plan.rst",
   "model": "model/psfp_model.py",
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,7 +18,7 @@ MAGIC = 0x50534631
 OUT_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
 
 # Revision of the block that the cases expect
-REVISION = "base"
+REVISION = "b"
 
 # Edges from reset release to the first edge with desc_ready high
 READY_DELAY = 259
@@ -1792,8 +1792,189 @@ def gen_edges(num_gates):
     return case.finish()
 
 
+# On-wire metering
+
+def onwire_race(case, meter, old_word, new_word, stream):
+    """A configuration write that meets a saturated stream on its meter. The bucket is full at every frame, so the
+    verdict depends only on the word that the frame sees."""
+    case.wait(case.desc_cycle + 16)
+    start = case.sync()
+    case.race(True)
+    new_model = copy.deepcopy(case.model)
+    new_model.table(4, meter, 1, new_word, case.meter_time(start + 80), case.time(start + 80))
+    case.apb_wait(start + 80)
+    case.command_cycles = COMMAND_BUSY
+    case.set_data(new_word, TABLE_WORDS[4])
+    case.set_index(meter)
+    case.command(4, True)
+    case.command_cycles = COMMAND_IDLE
+    old_model = case.model
+    for n in range(300):
+        case.descriptor(start + n, stream.desc(64), float_=True, new_model=new_model, model=old_model)
+    case.desc_cycle = start + 302
+    case.model = new_model
+    case.forced(1, True)
+    case.after_traffic()
+    assert pm.MeterConfig(old_word).on_wire != pm.MeterConfig(new_word).on_wire
+
+
+def gen_onwire(num_gates):
+    rng = random.Random(62)
+    case = Case("onwire", num_gates)
+    assert case.model.revision == "b", "onwire: the cases need revision B"
+    used = set()
+
+    def metered(handle, meter, word):
+        stream = Stream(15, 0x02FB00000000 + handle, 600 + handle, handle)
+        place(case, stream, used)
+        case.table_write(3, handle, filter_word(meter=meter, meter_en=1))
+        case.table_write(4, meter, word)
+        return stream
+
+    # Minimum frames at 10 Gbit/s line rate, one every 84 bytes on the wire (10.752 cycles), against 6 bytes a
+    # cycle reserved. That passes 64 bytes a frame and leaves the wire 31% over.
+    line = dict(cir_mant=3072, cir_exp=3, cbs_mant=128, cbs_exp=1)
+    excess = dict(eir_mant=2048, eir_exp=2, ebs_mant=128, ebs_exp=1, **line)
+    pairs = [(metered(0, 16, meter_config_word(**line)), metered(1, 17, meter_config_word(on_wire=1, **line))),
+             (metered(2, 272, meter_config_word(**excess)),
+              metered(3, 273, meter_config_word(on_wire=1, **excess)))]
+    start = case.sync()
+    verdicts = {stream.handle: [] for pair in pairs for stream in pair}
+    for n in range(200):
+        cycle = start + n * 10_752 // 1000
+        for offset, stream in enumerate(stream for pair in pairs for stream in pair):
+            verdicts[stream.handle].append(case.descriptor(cycle + offset * 2, stream.desc(64)))
+    for handle in (0, 2):
+        assert all(verdict == pm.Verdict(pm.PASS, 0, 0, handle) for verdict in verdicts[handle]), \
+            "onwire: byte-only meter %d" % handle
+    assert sum(verdict.reason == pm.RED for verdict in verdicts[1]) > 40, "onwire: on-wire meter 17"
+    assert sum(verdict.dei for verdict in verdicts[3]) > 40, "onwire: on-wire meter 273"
+    case.after_traffic()
+    for meter in (16, 17, 272, 273):
+        case.table_read(5, meter, mask=(1 << 49) - 1)
+    for handle in range(4):
+        case.read_counters(handle)
+
+    # Colour-aware, coupled (EIR zero and not) and drop-on-yellow meters, each beside its twin without the bit
+    kinds = [dict(cir_mant=3000, cir_exp=3, cbs_mant=200, cbs_exp=3, eir_mant=1000, eir_exp=3, ebs_mant=150, ebs_exp=3,
+                  colour_aware=1),
+             dict(cir_mant=3500, cir_exp=3, cbs_mant=200, cbs_exp=3, ebs_mant=200, ebs_exp=3, coupling=1,
+                  colour_aware=1),
+             dict(cir_mant=3000, cir_exp=3, cbs_mant=200, cbs_exp=3, ebs_mant=200, ebs_exp=3, coupling=1),
+             dict(cir_mant=2800, cir_exp=3, cbs_mant=200, cbs_exp=3, eir_mant=1000, eir_exp=3, ebs_mant=150, ebs_exp=3,
+                  coupling=1, colour_aware=1, drop_yellow=1)]
+    twins = []
+    for number, kind in enumerate(kinds):
+        meter = 20 + 2 * number if number % 2 else 284 + 2 * number
+        twins.append((metered(10 + 2 * number, meter, meter_config_word(**kind)),
+                      metered(11 + 2 * number, meter + 1, meter_config_word(on_wire=1, **kind))))
+    cycle = case.sync()
+    changed = [0] * len(kinds)
+    for n in range(200):
+        for number, (plain, marked) in enumerate(twins):
+            frame = dict(length=rng.choice([64, 64, 64, 64, 100, 128, 256, 1518]), dei=int(rng.random() < 0.4),
+                         pcp=n % 8)
+            first = case.descriptor(cycle + 2 * number, plain.desc(**frame))
+            second = case.descriptor(cycle + 2 * number + 1, marked.desc(**frame))
+            changed[number] += (first.reason, first.dei) != (second.reason, second.dei)
+        cycle += rng.randint(8, 18)
+    assert min(changed) > 10, "onwire: twins alike %s" % changed
+    case.after_traffic()
+    for plain, marked in twins:
+        for stream in (plain, marked):
+            case.table_read(5, pm.bits(case.model.filters[stream.handle], 8, 9), mask=(1 << 49) - 1)
+            case.read_counters(stream.handle)
+
+    # Fit tests at the byte with zero rates: 1,000 bytes committed and 1,001 excess, on each bucket and bank
+    fits = [(metered(20, 30, meter_config_word(cbs_mant=250, cbs_exp=2, ebs_mant=250, ebs_exp=3, on_wire=1)), 1),
+            (metered(21, 31, meter_config_word(cbs_mant=250, cbs_exp=2, ebs_mant=250, ebs_exp=3)), 0),
+            (metered(22, 300, meter_config_word(cbs_mant=250, cbs_exp=2, ebs_mant=250, ebs_exp=3, on_wire=1)), 1)]
+    for stream, _ in fits:
+        case.table_write(5, pm.bits(case.model.filters[stream.handle], 8, 9), 1000 | (1001 << 24), stamp_free=True)
+
+    # Charge saturation: 65,535 bytes at most, on a full CBS of 8,355,840 bytes and on buckets set to the byte
+    huge = metered(23, 32, meter_config_word(cir_mant=1, cbs_mant=255, cbs_exp=15, on_wire=1))
+    edge = metered(24, 33, meter_config_word(cbs_mant=255, cbs_exp=15, ebs_mant=255, ebs_exp=15, on_wire=1))
+    case.table_write(5, 33, 65_535 | (65_534 << 24), stamp_free=True)
+
+    # A frame 19 bytes short of a full CBS of 1,528 bytes is red with the bit, and mark-all-red holds it
+    sizing = dict(cir_mant=4000, cir_exp=3, cbs_mant=191, cbs_exp=3, mark_red_en=1)
+    short = [metered(25, 34, meter_config_word(on_wire=1, **sizing)), metered(26, 35, meter_config_word(**sizing)),
+             metered(27, 36, meter_config_word(on_wire=1, **sizing))]
+    cycle = case.sync()
+    for stream, on_wire in fits:
+        reasons = [case.descriptor(cycle + n, stream.desc(length)).reason for n, length in enumerate((981, 980, 1))]
+        assert reasons == ([pm.PASS, pm.PASS, pm.RED] if on_wire else [pm.PASS] * 3), "onwire: fits %s" % reasons
+        cycle += 8
+    for n, length in enumerate((65_535, 65_516, 65_515, 65_514)):
+        assert case.descriptor(cycle + n, huge.desc(length)).reason == pm.PASS
+    cycle += 8
+    reasons = [case.descriptor(cycle + n, edge.desc(length)).reason for n, length in enumerate((65_516, 65_515,
+                                                                                                  65_514))]
+    assert reasons == [pm.PASS, pm.RED, pm.PASS], "onwire: saturation %s" % reasons
+    cycle += 8
+    for stream, length in zip(short, (1509, 1509, 1508)):
+        case.descriptor(cycle, stream.desc(length))
+        case.descriptor(cycle + 4, stream.desc(1))
+        cycle += 8
+    assert [case.model.meter_state[meter][2] for meter in (34, 35, 36)] == [1, 0, 0], "onwire: mark-all-red"
+    case.after_traffic()
+    for meter in (30, 31, 300, 32, 33, 34, 35, 36):
+        case.table_read(5, meter, mask=(1 << 49) - 1)
+    for handle in range(20, 28):
+        case.read_counters(handle)
+
+    # Operations in the slot after a bit-set descriptor of the same bank are not charged, whatever meter the
+    # stage-6 capture still holds. Meter 7 has zero rates and its bit clear.
+    marked = metered(40, 5, meter_config_word(cir_mant=3200, cbs_mant=200, cbs_exp=3, on_wire=1))
+    plain = metered(41, 7, meter_config_word(cbs_mant=250, cbs_exp=2, ebs_mant=250, ebs_exp=3))
+    case.descriptor(case.sync(), marked.desc(64))
+    case.after_traffic()
+    case.table_write(5, 7, 500 | (1000 << 24), stamp_free=True)
+    case.table_read(5, 7, mask=(1 << 49) - 1)
+    cycle = case.sync()
+    assert case.descriptor(cycle, plain.desc(1000)) == pm.Verdict(pm.PASS, 0, 1, 41), "onwire: full excess"
+    case.after_traffic()
+    case.table_read(5, 7, mask=(1 << 49) - 1)
+
+    # A unit change on a bit-set meter whose excess bucket never refills (EIR zero, uncoupled) writes the state
+    # back uncharged, so a yellow frame still takes all 300 bytes
+    unit = dict(cir_mant=100, cbs_mant=200, ebs_mant=250, ebs_exp=1, colour_aware=1, on_wire=1)
+    slow = metered(42, 9, meter_config_word(unit=3, **unit))
+    case.table_write(5, 9, 200 | (300 << 24), stamp_free=True)
+    case.descriptor(case.sync(), slow.desc(10))
+    case.after_traffic()
+    case.table_write(4, 9, meter_config_word(unit=4, **unit))
+    cycle = case.sync()
+    assert case.descriptor(cycle, slow.desc(280, dei=1)) == pm.Verdict(pm.PASS, 0, 1, 42), "onwire: unit change"
+    assert case.descriptor(cycle + 1, slow.desc(1, dei=1)).reason == pm.RED
+    case.after_traffic()
+    case.table_read(5, 9, mask=(1 << 49) - 1)
+
+    # A configuration write sets the bit, and another clears it, in a saturated stream of minimum frames on the
+    # meter. CBS is 83 bytes and the committed rate 128 bytes a cycle, so every frame meets a full bucket and is
+    # green without the bit and red with it.
+    race = dict(cir_mant=4095, cir_exp=7, cbs_mant=83)
+    stream = metered(43, 301, meter_config_word(**race))
+    onwire_race(case, 301, meter_config_word(**race), meter_config_word(on_wire=1, **race), stream)
+    onwire_race(case, 301, meter_config_word(on_wire=1, **race), meter_config_word(**race), stream)
+
+    # Only the matching count is known, because the red count follows where each write landed
+    case.table_read(6, 43, mask=pm.MASK32)
+
+    # Bit 62 reads back as written, and bit 63 reads zero
+    for meter in (5, 7, 9, 17, 273, 300, 301):
+        case.table_read(4, meter)
+    case.table_write(4, 302, meter_config_word(cir_mant=5, unit=3, reserved=3))
+    case.table_read(4, 302)
+    case.table_write(4, 302, meter_config_word(cir_mant=5, unit=3, reserved=2))
+    case.table_read(4, 302)
+    return case.finish()
+
+
 GENERATORS = [gen_workload, gen_lookup, gen_meter, gen_gate, gen_timestep, gen_counters, gen_reset_core,
               gen_reset_apb, gen_config_race, gen_meter_sweep, gen_edges]
+REVISION_B_GENERATORS = [gen_onwire]
 
 
 def main():
@@ -1805,7 +1986,7 @@ def main():
     OUT_DIR = arguments.out
     REVISION = arguments.revision
     os.makedirs(OUT_DIR, exist_ok=True)
-    for generator in GENERATORS:
+    for generator in GENERATORS + (REVISION_B_GENERATORS if REVISION == "b" else []):
         name = generator.__name__[4:]
         cases = [generator(gates) for gates in CHECKED_GATES]
         for case in cases[:-1]:
