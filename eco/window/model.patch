diff -ruN -x __pycache__ a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -7,7 +7,7 @@
 import random
 import shutil
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
@@ -213,8 +213,7 @@
 
 
 def with_reference(config, reference):
-    return Config(config.threshold_x, config.threshold_y, config.window_x,
-                  config.window_y, reference)
+    return replace(config, mass_ref=reference)
 
 
 # -----------------------------------------------------------------------------
@@ -986,6 +985,253 @@
 
 
 # -----------------------------------------------------------------------------
+# Mass window
+# -----------------------------------------------------------------------------
+
+# The window cases use the grid calibration of the pairs cases, one SRAM image
+# for all of them. Distances are placed against the window by close pairs:
+# two photons of one energy a few grid strips apart in a cell of their own.
+# Cells lie 64 strips apart, so a pair across cells is far heavier.
+WINDOW_SEED = 151
+WINDOW_MEMORIES = grid_memories(WINDOW_SEED)
+WINDOW_CONFIG = Config(threshold_x=500, threshold_y=500, window_x=0, window_y=0)
+
+
+def grid_records(event):
+    return [model.Record(grid_angle(cluster.x), grid_angle(cluster.y), cluster.energy)
+            for cluster in event.clusters]
+
+
+def pair_energy(mass, step):
+    """Common energy at which two photons `step` strips apart have exactly this mass."""
+    energy = energy_for_mass(mass, GRID_STEP * step)
+    pair = (model.Record(0, 0, energy), model.Record(GRID_STEP * step, 0, energy))
+    return energy if model.pair_mass(*pair) == mass else None
+
+
+def close_pair_event(rng, reference, gaps):
+    """One close pair of mass reference + gap for each gap, and these lead the list."""
+    wanted = sorted(abs(gap) for gap in gaps)[:model.LIST_ENTRIES]
+    for _ in range(200):
+        cells = [(gx, gy) for gx in range(4) for gy in range(4)]
+        rng.shuffle(cells)
+        photons = []
+        for cell, gap in zip(cells, gaps):
+            strip_x = 24 + 64 * cell[0] + 2 * rng.randrange(4)
+            strip_y = 24 + 64 * cell[1] + 2 * rng.randrange(4)
+            mass = reference + gap
+            if mass == 0:
+                step, energy = 0, rng.randint(20000, 40000)
+            else:
+                step = rng.choice([8, 10, 12])
+                energy = pair_energy(mass, step)
+            photons += [(strip_x, strip_y, energy), (strip_x + step, strip_y, energy)]
+        if any(energy is None for _, _, energy in photons):
+            continue
+        rng.shuffle(photons)
+        event = Event(x=list(EVEN_PEAKS), y=list(EVEN_PEAKS),
+                      clusters=[photon_cluster(rng, x, y, energy) for x, y, energy in photons])
+        listed = model.best_four(grid_records(event), reference)
+        if [entry[0] for entry in listed[:len(wanted)]] == wanted:
+            return event
+    raise RuntimeError(f"no close pairs at {reference} + {gaps}")
+
+
+def edge_pair_event(rng, kind):
+    """Pairs of masses 0 and 1 only, so their distances are mass_ref and mass_ref - 1."""
+    strip_x = 2 * rng.randrange(4, 120)
+    strip_y = 2 * rng.randrange(4, 124)
+    lower = (strip_x, strip_y, 200)
+    upper = (strip_x + 2, strip_y, 200)
+    photons = {"both": [lower, lower, upper], "mass 0": [lower, lower],
+               "mass 1": [lower, upper]}[kind]
+    photons = rng.sample(photons, len(photons))
+    event = Event(x=list(EVEN_PEAKS), y=list(EVEN_PEAKS),
+                  clusters=[photon_cluster(rng, x, y, energy) for x, y, energy in photons])
+    masses = sorted(entry[3] for entry in model.pair_list(grid_records(event), 0))
+    assert masses == {"both": [0, 1, 1], "mass 0": [0], "mass 1": [1]}[kind]
+    return event
+
+
+def grid_event(rng, photons, low=0, high=40000):
+    clusters = [photon_cluster(rng, 2 * rng.randrange(128), 2 * rng.randrange(128),
+                               rng.randint(low, high)) for _ in range(photons)]
+    return Event(x=list(EVEN_PEAKS), y=list(EVEN_PEAKS), clusters=clusters)
+
+
+def grid_traffic(rng, events, high):
+    """Random photons on the grid, a third of the events with fewer than four pairs."""
+    return [grid_event(rng, rng.choice([0, 1, 2, 3] + [rng.randint(4, PHOTONS)] * 8), 0, high)
+            for _ in range(events)]
+
+
+def cut_counts(events, config):
+    """Entries cut from each event's list by the window."""
+    counts = []
+    for event in events:
+        entries = model.best_four(grid_records(event), config.mass_ref)
+        counts.append(len(entries) - len(model.within_window(entries, config.mass_window)))
+    return counts
+
+
+def traffic_config(events):
+    """Reference at the median mass, window at the median second distance."""
+    masses = sorted(entry[3] for event in events
+                    for entry in model.pair_list(grid_records(event), 0))
+    reference = masses[len(masses) // 2]
+    seconds = sorted(model.best_four(grid_records(event), reference)[1][0]
+                     for event in events if len(event.clusters) >= 3)
+    return replace(WINDOW_CONFIG, mass_ref=reference, mass_window=seconds[len(seconds) // 2])
+
+
+def mass_window_segment(name, config, events):
+    return Segment(name, config, WINDOW_MEMORIES, events)
+
+
+def mass_window_reset(seed=152):
+    rng = random.Random(seed)
+    config = replace(WINDOW_CONFIG, mass_ref=0xFFFF)
+    events = [edge_pair_event(rng, kind) for kind in ("both", "mass 0", "mass 1", "both")]
+    same = photon_cluster(rng, 40, 60, 30000)
+    events.append(Event(x=list(EVEN_PEAKS), y=list(EVEN_PEAKS), clusters=[same] * 6))
+    events += grid_traffic(rng, 10, 40000)
+    events.insert(7, Event(x=list(EVEN_PEAKS), y=list(EVEN_PEAKS)))
+    return mass_window_segment("mass_window_reset", config, events)
+
+
+def mass_window_zero(seed=153):
+    rng = random.Random(seed)
+    reference = 700
+    config = replace(WINDOW_CONFIG, mass_ref=reference, mass_window=0)
+    gap_sets = [[0, 1, -1, 2], [0, 0, -1, 3], [0, 0, 0, 1, -1], [0, 0, 0, 0, -1],
+                [1, -1, 2, -2], [0], [-1], [0, 0], [2, 0, 1, 0, 0, -1, 5]]
+    events = [close_pair_event(rng, reference, gaps) for gaps in gap_sets]
+    events += grid_traffic(rng, 4, 6000)
+    rng.shuffle(events)
+    return mass_window_segment("mass_window_zero", config, events)
+
+
+def mass_window_cut(seed=154):
+    rng = random.Random(seed)
+    traffic = grid_traffic(rng, 14, 6000)
+    config = traffic_config(traffic)
+    reference, width = config.mass_ref, config.mass_window
+    if not width + 10 <= reference <= 1500:
+        raise RuntimeError(f"mass_window_cut: reference {reference}, window {width}")
+    gap_sets = [[0, -1, width, -width], [1, -2, -width, width + 1],
+                [-3, width, -(width + 1), width + 5], [-width, width + 1, -(width + 2), 2 * width + 3],
+                [width + 1, -(width + 1), width + 2, -(width + 9)],
+                [width // 2, -width, width + 1, width // 3, width + 1],
+                [width], [width + 1], [-width, width + 1, 2]]
+    events = traffic + [close_pair_event(rng, reference, gaps) for gaps in gap_sets]
+    rng.shuffle(events)
+    if not {1, 2, 3} <= set(cut_counts(traffic, config)):
+        raise RuntimeError("mass_window_cut: traffic misses a cut count")
+    return mass_window_segment("mass_window_cut", config, events)
+
+
+MASS_WINDOW_EDGES = [0x0000, 0x5555, 0xAAAA, 0x7FFF, 0x8000, 0xFFFE]
+
+
+def mass_window_edge(width, seed):
+    """Entries at distances width and width + 1, so that every bit of the window decides."""
+    rng = random.Random(seed)
+    config = replace(WINDOW_CONFIG, mass_ref=width + 1, mass_window=width)
+    events = [edge_pair_event(rng, kind) for kind in ("both", "mass 0", "mass 1", "both")]
+    events += grid_traffic(rng, 2, 40000)
+    return mass_window_segment(f"mass_window_edge_{width:04x}", config, events)
+
+
+def mass_window_open(seed=155):
+    rng = random.Random(seed)
+    config = replace(WINDOW_CONFIG, mass_ref=0xFFFF)
+    events = [edge_pair_event(rng, kind) for kind in ("both", "mass 0", "both")]
+    events += grid_traffic(rng, 3, 40000)
+    return mass_window_segment("mass_window_open", config, events)
+
+
+def mass_window_traffic(name, seed, events, config=None):
+    rng = random.Random(seed)
+    traffic = grid_traffic(rng, events, 6000)
+    config = traffic_config(traffic) if config is None else config
+    return mass_window_segment(name, config, traffic)
+
+
+def merge_half(first, second):
+    """Half of the merge that a pair reaches, 0 through tiles 0, 1, 4 and 5."""
+    tile = model.pair_number(first, second) % model.NUM_TILES
+    return tile % 4 // 2
+
+
+def half_list(records, reference, half):
+    lists = [model.tile_list(records, reference, tile) for tile in range(model.NUM_TILES)]
+    columns = [model.merge_lists(lists[column], lists[column + 4]) for column in range(4)]
+    return model.merge_lists(columns[2 * half], columns[2 * half + 1])
+
+
+def partner_energy(bright, strip_x, strip_y, mass):
+    """Smallest energy at (strip_x, strip_y) whose pair with `bright` has exactly this mass."""
+    x, y = grid_angle(strip_x), grid_angle(strip_y)
+    low, high = 1, 0xFFFF
+    while low < high:
+        middle = (low + high) // 2
+        if model.pair_mass(bright, model.Record(x, y, middle)) >= mass:
+            high = middle
+        else:
+            low = middle + 1
+    return low if model.pair_mass(bright, model.Record(x, y, low)) == mass else None
+
+
+def heavy_half_event(rng, reference, half, gaps):
+    """Four pairs of one half of the merge, at these gaps, fill the trigger word's list."""
+    wanted = sorted(abs(gap) for gap in gaps)
+    for _ in range(200):
+        centre = rng.randrange(PHOTONS)
+        partners = rng.sample([slot for slot in range(PHOTONS) if slot != centre
+                               and merge_half(min(slot, centre), max(slot, centre)) == half], 4)
+        count = rng.randint(max(partners + [centre]) + 1, PHOTONS)
+        flip = [rng.choice([0, 254]) for _ in range(2)]
+
+        def place(strip_x, strip_y):
+            return abs(flip[0] - strip_x), abs(flip[1] - strip_y)
+
+        # A bright photon in a corner with dim ones beside it, and its partners close
+        # together across the plane, so that every other pair is light
+        corner_x, corner_y = 2 * rng.randrange(20), 2 * rng.randrange(20)
+        slots = [place(corner_x + 2 * rng.randrange(8), corner_y + 2 * rng.randrange(8))
+                 + (rng.randint(0, 4000),) for _ in range(count)]
+        slots[centre] = place(corner_x, corner_y) + (rng.randint(60000, 0xFFFF),)
+        bright = model.Record(grid_angle(slots[centre][0]), grid_angle(slots[centre][1]),
+                              slots[centre][2])
+        for slot, gap in zip(partners, gaps):
+            x, y = place(corner_x + 2 * rng.randrange(75, 100), corner_y + 2 * rng.randrange(75, 100))
+            slots[slot] = (x, y, partner_energy(bright, x, y, reference + gap))
+        if any(energy is None for _, _, energy in slots):
+            continue
+
+        records = [model.Record(grid_angle(x), grid_angle(y), energy) for x, y, energy in slots]
+        listed = model.best_four(records, reference)
+        heavy = {(min(slot, centre), max(slot, centre)) for slot in partners}
+        if ([entry[0] for entry in listed] == wanted and {entry[1:3] for entry in listed} == heavy
+                and half_list(records, reference, half) == listed):
+            return Event(x=list(EVEN_PEAKS), y=list(EVEN_PEAKS),
+                         clusters=[photon_cluster(rng, x, y, energy) for x, y, energy in slots])
+    raise RuntimeError(f"no heavy pairs in half {half} at {reference} + {gaps}")
+
+
+def mass_window_heavy(seed=159):
+    """Masses between 0x4000 and 0x7FFF, with the list of each half in turn reaching the word."""
+    rng = random.Random(seed)
+    reference, width = 24000, 1000
+    config = replace(WINDOW_CONFIG, mass_ref=reference, mass_window=width)
+    gap_sets = [[0, 250, -500, width], [-100, 300, 600, -width], [5, -5, width, -width],
+                [10, -20, 400, width + 1], [-(width + 1), width + 1, width + 2, -(width + 3)]]
+    events = [heavy_half_event(rng, reference, half, gaps) for gaps in gap_sets for half in (0, 1)]
+    rng.shuffle(events)
+    return mass_window_segment("mass_window_heavy", config, events)
+
+
+# -----------------------------------------------------------------------------
 # Writing
 # -----------------------------------------------------------------------------
 
@@ -1029,7 +1275,8 @@
             segment.config.threshold_register(), segment.config.window_register(),
             segment.config.mass_ref, delta("framing_x"), delta("framing_y"),
             delta("mismatch"), delta("overflow"), delta("nopeak"), block.sticky,
-            len(patterns), int(segment.memories.words() != STANDARD)]
+            len(patterns), int(segment.memories.words() != STANDARD),
+            segment.config.mass_window_register()]
 
     directory = CASES / segment.name
     directory.mkdir(parents=True)
@@ -1038,7 +1285,7 @@
     write_hex(directory / "strip_x.hex", [last << 8 | patterns[data] for data, last in x_beats], 3)
     write_hex(directory / "strip_y.hex", [last << 8 | patterns[data] for data, last in y_beats], 3)
     write_hex(directory / "clus.hex", words, 16)
-    if meta[-1]:
+    if meta[16]:
         write_hex(directory / "sram.hex", segment.memories.words(), 8)
     write_hex(directory / "trig.hex", triggers, 32)
     return summary(segment, block.results[-len(triggers):], meta)
@@ -1076,6 +1323,22 @@
         [boundary_segment()],
         [one_tile_segment(), products_segment(), roots_segment()],
     ]
+
+    # Mass window runs
+    before = mass_window_traffic("mass_window_pre", 156, 40)
+    after = mass_window_traffic("mass_window_post", 157, 24,
+                                replace(before.config, mass_window=model.MASS_WINDOW_RESET))
+    if not any(cut_counts(after.events, before.config)):
+        raise RuntimeError("mass_window_post: the window before rst_n cuts nothing")
+    sequences += [
+        [mass_window_reset()],
+        [mass_window_zero(), mass_window_cut(), mass_window_heavy()]
+        + [mass_window_edge(width, 160 + index) for index, width in enumerate(MASS_WINDOW_EDGES)]
+        + [mass_window_open()],
+        [mass_window_traffic("mass_window_traffic", 158, 24)],
+        [before],
+        [after],
+    ]
     names = ["calibration"] + [segment.name for sequence in sequences for segment in sequence]
     for name in names:
         if (CASES / name).exists():
diff -ruN -x __pycache__ a/model/p0f_model.py b/model/p0f_model.py
--- a/model/p0f_model.py
+++ b/model/p0f_model.py
@@ -38,6 +38,9 @@
 STATUS_OVERFLOW = 1 << 4
 STATUS_NOPEAK = 1 << 5
 
+# MASS_WINDOW at reset passes every distance
+MASS_WINDOW_RESET = 0xFFFF
+
 # -----------------------------------------------------------------------------
 # Field helpers
 # -----------------------------------------------------------------------------
@@ -104,6 +107,7 @@
     window_x: int = 0
     window_y: int = 0
     mass_ref: int = 0
+    mass_window: int = MASS_WINDOW_RESET
 
     def threshold_register(self):
         return (self.threshold_y & 0x3FF) << 16 | (self.threshold_x & 0x3FF)
@@ -111,6 +115,9 @@
     def window_register(self):
         return (self.window_y & 0xF) << 16 | (self.window_x & 0xF)
 
+    def mass_window_register(self):
+        return self.mass_window & 0xFFFF
+
 
 @dataclass
 class Memories:
@@ -206,6 +213,10 @@
     return sorted(pair_list(records, mass_ref))[:LIST_ENTRIES]
 
 
+def within_window(entries, mass_window):
+    return [entry for entry in entries if entry[0] <= mass_window]
+
+
 # -----------------------------------------------------------------------------
 # Tile lists and merge
 # -----------------------------------------------------------------------------
@@ -413,7 +424,8 @@
                                          y=signed16(memories.geom_y[strip_y]),
                                          energy=energy))
 
-        result.entries = best_four(result.records, config.mass_ref)
+        entries = best_four(result.records, config.mass_ref)
+        result.entries = within_window(entries, config.mass_window)
         return result
 
     # Register view
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -260,5 +260,89 @@
         self.assertEqual(model.decode_trigger(words[0])["photons"], 1)
 
 
+class MassWindow(unittest.TestCase):
+
+    def setUp(self):
+        self.memories = model.Memories()
+        for strip in range(256):
+            self.memories.geom_x[strip] = (strip * 256 - 32768) & 0xFFFF
+            self.memories.geom_y[strip] = (strip * 256 - 32768) & 0xFFFF
+        self.memories.gain_lo = [4096 << 16] * 256
+        self.memories.gain_hi = [4096 << 16] * 256
+        self.peaks = [model.beat_word([800 if s % 2 == 0 else 0 for s in range(16)])] * 16
+
+    def trigger(self, photons, mass_ref, **window):
+        config = model.Config(threshold_x=500, threshold_y=500, mass_ref=mass_ref, **window)
+        clusters = [model.Cluster(x=x, y=y, energy=energy, last=n == len(photons) - 1).word()
+                    for n, (x, y, energy) in enumerate(photons)]
+        beats = [(word, b == 15) for b, word in enumerate(self.peaks)]
+        block = model.P0fModel()
+        words = block.run(config, self.memories, beats, beats, clusters)
+        return words[0], block.results[0]
+
+    def test_reset_value(self):
+        self.assertEqual(model.Config().mass_window, 0xFFFF)
+        self.assertEqual(model.Config().mass_window_register(), model.MASS_WINDOW_RESET)
+        self.assertEqual(model.Config(mass_window=0x1_2345).mass_window_register(), 0x2345)
+
+    def test_reset_value_keeps_the_farthest_distance(self):
+        # Identical photons have mass 0, which lies 0xFFFF from the reference
+        photons = [(40, 60, 200)] * 3 + [(42, 60, 200)]
+        word, result = self.trigger(photons, 0xFFFF)
+        self.assertEqual([entry[0] for entry in result.entries], [0xFFFE] * 3 + [0xFFFF])
+        self.assertEqual(model.decode_trigger(word)["pairs"], 4)
+        explicit, _ = self.trigger(photons, 0xFFFF, mass_window=0xFFFF)
+        self.assertEqual(word, explicit)
+
+    def test_edge_is_inclusive(self):
+        # Masses 0 and 1 put distances at mass_ref and mass_ref - 1
+        photons = [(40, 60, 200), (40, 60, 200), (42, 60, 200)]
+        for width in (0x0000, 0x00FF, 0x5555, 0x8000, 0xFFFE):
+            word, result = self.trigger(photons, width + 1, mass_window=width)
+            self.assertEqual([(d, i, j) for d, i, j, _ in result.entries],
+                             [(width, 0, 2), (width, 1, 2)])
+            self.assertEqual(model.decode_trigger(word)["pairs"], 2)
+            word, result = self.trigger(photons, width + 1, mass_window=(width - 1) & 0xFFFF)
+            self.assertEqual(len(result.entries), 3 if width == 0 else 0)
+
+    def test_zero_window_keeps_exact_masses(self):
+        records = [model.Record(0, 0, 4000), model.Record(2560, 0, 4000),
+                   model.Record(0, 9000, 4000), model.Record(2560, 9000, 4000)]
+        entries = model.best_four(records, 110)
+        self.assertEqual([(d, i, j) for d, i, j, _ in entries],
+                         [(0, 0, 1), (0, 2, 3), (278, 0, 2), (278, 1, 3)])
+        self.assertEqual(model.within_window(entries, 0), entries[:2])
+        self.assertEqual(model.within_window(entries, 277), entries[:2])
+        self.assertEqual(model.within_window(entries, 278), entries)
+
+    def test_cut_entries_are_zero_and_not_counted(self):
+        photons = [(40, 60, 30000), (50, 60, 30000), (120, 200, 20000), (130, 200, 20000),
+                   (200, 20, 9000)]
+        word, result = self.trigger(photons, 0)
+        distances = [entry[0] for entry in result.entries]
+        self.assertEqual(sorted(set(distances)), distances)
+        for keep in range(5):
+            width = distances[keep] - 1 if keep < 4 else 0xFFFF
+            cut, _ = self.trigger(photons, 0, mass_window=width)
+            fields = model.decode_trigger(cut)
+            self.assertEqual(fields["pairs"], keep)
+            self.assertEqual(cut >> 25 * keep & ((1 << 25 * (4 - keep)) - 1), 0)
+            self.assertEqual(cut & ((1 << 25 * keep) - 1), word & ((1 << 25 * keep) - 1))
+            self.assertEqual(cut >> 100, word >> 100 & ~(7 << 4) | keep << 4)
+
+    def test_window_before_or_after_the_list(self):
+        generator = random.Random(7)
+        for _ in range(200):
+            records = [model.Record(generator.randint(-3000, 3000), generator.randint(-3000, 3000),
+                                    generator.randint(0, 9000))
+                       for _ in range(generator.randint(0, model.NUM_PHOTONS))]
+            reference = generator.randint(0, 2000)
+            width = generator.choice([0, 1, generator.randint(0, 3000), 0xFFFF])
+            listed = model.within_window(model.best_four(records, reference), width)
+            passing = [entry for entry in model.pair_list(records, reference) if entry[0] <= width]
+            self.assertEqual(listed, sorted(passing)[:model.LIST_ENTRIES])
+            self.assertEqual(listed, model.within_window(model.merged_tiles(records, reference), width))
+
+
 if __name__ == "__main__":
     unittest.main()
