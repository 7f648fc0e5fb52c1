# ------------------------------------------------------------------
# test_hpb_model.py
# Unit tests of the binner reference model
# ------------------------------------------------------------------

import unittest

import hpb_model as model
from hpb_model import coincidence, coordinate_entry, frame_end, frame_start, view_entry

IDENTITY_VIEW = 5
PROBE_A = 100
PROBE_B = 250


# ------------------------------------------------------------------ shared checks

def loaded_binner():
    binner = model.Binner()
    binner.run((word, None) for word in model.table_words())
    return binner


def probe_binner(point_a, point_b, rotation=(0x4000, 0), open_frame=True):
    binner = loaded_binner()
    binner.cycle(coordinate_entry(PROBE_A, *point_a), coordinate_entry(PROBE_B, *point_b))
    binner.cycle(view_entry(IDENTITY_VIEW, *rotation), frame_start() if open_frame else None)
    return binner


def frames(beats):
    assert len(beats) % 2086 == 0
    return [beats[i:i + 2086] for i in range(0, len(beats), 2086)]


def counter(frame_beats, view, u_bin, t_bin):
    tile = frame_beats[130 * model.VIEW_ORDER.index(view):][:130]
    word = tile[1 + 8 * t_bin + u_bin // 4][0]
    return (word >> (16 * (u_bin % 4))) & 0xFFFF


def trailer(frame_beats):
    data = [beat[0] for beat in frame_beats[-6:]]
    return {
        "status": data[5],
        "type": data[0] >> 60,
        "frame": (data[0] >> 40) & 0xFFFF,
        "dropped_records": (data[0] >> 32) & 0xFF,
        "binned": data[0] & 0xFFFFFFFF,
        "window_rejects": data[1] >> 32,
        "discarded_words": data[1] & 0xFFFFFFFF,
        "outside_frame": data[2] >> 32,
        "discarded_markers": data[2] & 0xFFFFFFFF,
        "out_of_tile": [data[3] & 0xFFFFFFFF, data[3] >> 32, data[4] & 0xFFFFFFFF, data[4] >> 32],
    }


def total_counts(frame_beats):
    total = 0
    for view in range(model.VIEWS):
        for u_bin in range(model.U_BINS):
            for t_bin in range(model.T_BINS):
                total += counter(frame_beats, view, u_bin, t_bin)
    return total


# ------------------------------------------------------------------ geometry

class OrientationTest(unittest.TestCase):

    def test_view_group_8_ends(self):
        self.assertEqual(model.view_group(0, 512), 8)
        self.assertEqual(model.view_group(513, 1023), 8)
        first = model.oriented_tof(700, model.orientation(0, 512))
        second = model.oriented_tof(700, model.orientation(513, 1023))
        self.assertEqual((first, second), (700, -700))

    def test_swapped_ends(self):
        forward = model.oriented_tof(700, model.orientation(100, 300))
        backward = model.oriented_tof(700, model.orientation(300, 100))
        self.assertEqual((forward, backward), (700, -700))

    def test_opposite_bins_in_binner(self):
        binner = loaded_binner()
        binner.cycle(frame_start(), None)
        binner.cycle(coincidence(0, 1, 512, 1, 1500), coincidence(513, 1, 1023, 1, 1500))
        binner.cycle(frame_end(), None)
        frame = frames(binner.beats)[0]
        self.assertEqual(counter(frame, 8, 16, 9), 1)
        self.assertEqual(counter(frame, 8, 15, 6), 1)

    def test_unmeasured_tof(self):
        self.assertEqual(model.oriented_tof(-4096, 0), 0)
        self.assertEqual(model.oriented_tof(-4096, 1), 0)
        self.assertEqual(model.oriented_tof(-4095, 1), 4095)
        self.assertEqual(model.oriented_tof(4095, 1), -4095)
        self.assertEqual(model.oriented_tof(-4095, 0), -4095)
        self.assertEqual(model.oriented_tof(0, 1), 0)

    def test_unmeasured_tof_in_binner(self):
        binner = loaded_binner()
        binner.cycle(frame_start(), model.tof_scale(0x0180))
        binner.cycle(coincidence(100, 1, 300, 1, -4096), coincidence(300, 1, 100, 1, -4096))
        binner.cycle(coincidence(100, 1, 300, 1, 0), None)
        binner.cycle(frame_end(), None)
        frame = frames(binner.beats)[0]
        view = model.view_group(100, 300)
        u_bin, t_bin = model.place(*model.midpoint(model.position(binner.coordinates, 100),
                                                   model.position(binner.coordinates, 300)),
                                   0, binner.cos[view], binner.sin[view], 0x0180)
        self.assertEqual(counter(frame, view, u_bin, t_bin), 3)
        self.assertEqual(trailer(frame)["binned"], 3)

    def test_sum_bit_10(self):
        self.assertEqual(model.orientation(600, 700), 1)
        self.assertEqual(model.orientation(700, 600), 0)


class GeometryTest(unittest.TestCase):

    def test_quadrant_rotation(self):
        table = [None] * 256
        table[7] = (300, 40)
        self.assertEqual(model.position(table, 7), (300, 40))
        self.assertEqual(model.position(table, 256 + 7), (-40, 300))
        self.assertEqual(model.position(table, 512 + 7), (-300, -40))
        self.assertEqual(model.position(table, 768 + 7), (40, -300))

    def test_rotation_of_most_negative(self):
        table = [(-32768, -32768)]
        self.assertEqual(model.position(table, 512), (32768, 32768))

    def test_midpoint_clamp(self):
        self.assertEqual(model.midpoint((32768, 32768), (32768, 32767)), (32767, 32767))
        self.assertEqual(model.midpoint((-32768, -32768), (-32768, -32768)), (-32768, -32768))

    def test_midpoint_floor(self):
        self.assertEqual(model.midpoint((-1, -3), (0, 0)), (-1, -2))
        self.assertEqual(model.midpoint((3, 1), (0, 0)), (1, 0))

    def test_unloaded_entry(self):
        binner = model.Binner()
        binner.cycle(coincidence(1, 0, 2, 0, 0), frame_start())
        with self.assertRaises(ValueError):
            binner.cycle(coincidence(3, 0, 700, 0, 0), None)


class PlacementTest(unittest.TestCase):

    def test_floor_of_rotation(self):
        self.assertEqual(model.place(-1, 0, 0, 0x2000, 0, 0x100), (15, 8))
        self.assertEqual(model.place(1, 0, 0, 0x2000, 0x2000, 0x100), (16, 7))

    def test_floor_of_tof_product(self):
        self.assertEqual(model.place(0, 0, -1, 0x4000, 0, 0x80), (16, 7))
        self.assertEqual(model.place(0, 0, 1, 0x4000, 0, 0x80), (16, 8))

    def test_bin_edges(self):
        self.assertEqual(model.place(-8192, 0, 0, 0x4000, 0, 0x100), (0, 8))
        self.assertEqual(model.place(-8193, 0, 0, 0x4000, 0, 0x100), (-1, 8))
        self.assertEqual(model.place(8191, 0, 0, 0x4000, 0, 0x100), (31, 8))
        self.assertEqual(model.place(8192, 0, 0, 0x4000, 0, 0x100), (32, 8))
        self.assertEqual(model.place(0, -8192, 0, 0x4000, 0, 0x100), (16, 0))
        self.assertEqual(model.place(0, -8193, 0, 0x4000, 0, 0x100), (16, -1))
        self.assertEqual(model.place(0, 8191, 0, 0x4000, 0, 0x100), (16, 15))
        self.assertEqual(model.place(0, 8192, 0, 0x4000, 0, 0x100), (16, 16))

    def test_bin_edges_in_binner(self):
        inside = (((-8192, 0), (0, 8)), ((8191, 0), (31, 8)), ((0, -8192), (16, 0)), ((0, 8191), (16, 15)))
        outside = ((-8193, 0), (8192, 0), (0, -8193), (0, 8192))
        for point, (u_bin, t_bin) in inside:
            binner = probe_binner(point, point)
            binner.cycle(coincidence(PROBE_A, 0, PROBE_B, 0, 0), frame_end())
            frame = frames(binner.beats)[0]
            self.assertEqual(counter(frame, IDENTITY_VIEW, u_bin, t_bin), 1)
            self.assertEqual(trailer(frame)["out_of_tile"], [0, 0, 0, 0])
        for point in outside:
            binner = probe_binner(point, point)
            binner.cycle(coincidence(PROBE_A, 0, PROBE_B, 0, 0), frame_end())
            frame = frames(binner.beats)[0]
            self.assertEqual(total_counts(frame), 0)
            self.assertEqual(trailer(frame)["out_of_tile"], [0, 1, 0, 0])
            self.assertEqual(trailer(frame)["binned"], 1)

    def test_clamped_midpoint_in_binner(self):
        binner = probe_binner((-32768, 0), (-32768, 0), rotation=(0x0100, 0))
        binner.cycle(coincidence(512 + PROBE_A, 0, 512 + PROBE_B, 0, 0), frame_end())
        self.assertEqual(counter(frames(binner.beats)[0], IDENTITY_VIEW, 16, 8), 1)


# ------------------------------------------------------------------ counting

class CounterTest(unittest.TestCase):

    def test_saturation(self):
        binner = probe_binner((0, 0), (0, 0))
        hit = coincidence(PROBE_A, 0, PROBE_B, 0, 0)
        for _ in range(65536 // 2 + 1):
            binner.cycle(hit, hit)
        binner.cycle(frame_end(), None)
        frame = frames(binner.beats)[0]
        self.assertEqual(counter(frame, IDENTITY_VIEW, 16, 8), 65535)
        self.assertEqual(trailer(frame)["binned"], 65538)

    def test_counters_cleared_after_frame(self):
        binner = probe_binner((0, 0), (0, 0))
        hit = coincidence(PROBE_A, 0, PROBE_B, 0, 0)
        binner.cycle(hit, frame_end())
        binner.cycle(frame_start(), hit)
        binner.cycle(frame_end(), None)
        first, second = frames(binner.beats)
        self.assertEqual(counter(first, IDENTITY_VIEW, 16, 8), 1)
        self.assertEqual(counter(second, IDENTITY_VIEW, 16, 8), 1)

    def test_neighbour_counter_of_word(self):
        binner = probe_binner((0, 0), (0, 0))
        binner.cycle(coincidence(PROBE_A, 0, PROBE_B, 0, 0), coordinate_entry(PROBE_A, 1024, 0))
        binner.cycle(coincidence(PROBE_A, 0, PROBE_B, 0, 0), frame_end())
        frame = frames(binner.beats)[0]
        self.assertEqual(counter(frame, IDENTITY_VIEW, 16, 8), 1)
        self.assertEqual(counter(frame, IDENTITY_VIEW, 17, 8), 1)


class WindowTest(unittest.TestCase):

    def test_edges(self):
        binner = loaded_binner()
        binner.cycle(model.slab_window(20, 40, 5), frame_start())
        accepted = ((10, 10), (20, 20), (15, 20), (18, 22))
        rejected = ((10, 9), (20, 21), (14, 20), (20, 14))
        for ring_a, ring_b in accepted + rejected:
            binner.cycle(coincidence(0, ring_a, 512, ring_b, 0), None)
        binner.cycle(frame_end(), None)
        counts = trailer(frames(binner.beats)[0])
        self.assertEqual(counts["binned"], 4)
        self.assertEqual(counts["window_rejects"], 4)

    def test_reset_window_accepts_every_pair(self):
        binner = loaded_binner()
        binner.cycle(frame_start(), coincidence(0, 127, 512, 127, 0))
        binner.cycle(coincidence(0, 127, 512, 0, 0), frame_end())
        self.assertEqual(trailer(frames(binner.beats)[0])["binned"], 2)


# ------------------------------------------------------------------ frames

class FrameTest(unittest.TestCase):

    def test_start_inside_open_frame(self):
        binner = probe_binner((0, 0), (0, 0))
        hit = coincidence(PROBE_A, 0, PROBE_B, 0, 0)
        binner.cycle(hit, hit)
        binner.cycle(frame_start(), hit)
        binner.cycle(hit, None)
        binner.cycle(frame_end(), None)
        all_frames = frames(binner.beats)
        self.assertEqual(len(all_frames), 1)
        self.assertEqual(counter(all_frames[0], IDENTITY_VIEW, 16, 8), 4)
        self.assertEqual(trailer(all_frames[0])["discarded_markers"], 1)
        self.assertEqual(trailer(all_frames[0])["frame"], 0)

    def test_end_without_frame(self):
        binner = loaded_binner()
        binner.cycle(frame_end(), frame_end())
        self.assertEqual(binner.beats, [])
        binner.cycle(frame_start(), frame_end())
        counts = trailer(frames(binner.beats)[0])
        self.assertEqual(counts["discarded_markers"], 2)

    def test_two_frame_ends_in_a_row(self):
        binner = loaded_binner()
        binner.cycle(frame_start(), None)
        binner.cycle(frame_end(), frame_end())
        self.assertEqual(len(frames(binner.beats)), 1)
        binner.cycle(frame_start(), frame_end())
        all_frames = frames(binner.beats)
        self.assertEqual(len(all_frames), 2)
        self.assertEqual(trailer(all_frames[1])["discarded_markers"], 1)
        self.assertEqual(trailer(all_frames[1])["frame"], 1)

    def test_outside_frame_events(self):
        binner = model.Binner()
        binner.cycle(coincidence(1, 0, 2, 0, 0), coincidence(3, 0, 4, 0, 0))
        self.assertEqual(binner.beats, [])
        binner.run((word, None) for word in model.table_words())
        binner.cycle(frame_start(), None)
        binner.cycle(frame_end(), coincidence(5, 0, 600, 0, 0))
        binner.cycle(frame_start(), frame_end())
        first, second = frames(binner.beats)
        self.assertEqual(trailer(first)["outside_frame"], 2)
        self.assertEqual(trailer(second)["outside_frame"], 1)

    def test_discarded_kinds_and_codes(self):
        binner = loaded_binner()
        words = [model.discarded_word(2, 0x1234), model.discarded_word(3)]
        words += [model.configuration(code, 0xFFFF) for code in range(6, 16)]
        binner.run((word, None) for word in words)
        self.assertEqual(binner.beats, [])
        binner.cycle(frame_start(), model.discarded_word(2))
        binner.cycle(frame_end(), None)
        counts = trailer(frames(binner.beats)[0])
        self.assertEqual(counts["discarded_words"], 13)
        self.assertEqual(counts["binned"], 0)
        self.assertEqual(binner.scale, model.RESET_SCALE)

    def test_lane_order_within_cycle(self):
        binner = probe_binner((0, 0), (0, 0))
        hit = coincidence(PROBE_A, 0, PROBE_B, 0, 1024)
        binner.cycle(hit, model.tof_scale(0x0200))
        binner.cycle(model.tof_scale(0x0100), hit)
        binner.cycle(hit, frame_end())
        binner.cycle(hit, None)
        frame = frames(binner.beats)[0]
        self.assertEqual(counter(frame, IDENTITY_VIEW, 16, 9), 3)
        self.assertEqual(counter(frame, IDENTITY_VIEW, 16, 10), 0)
        self.assertEqual(trailer(frame)["binned"], 3)

    def test_frame_number_wraps(self):
        binner = model.Binner()
        binner.frame_number = 0xFFFF
        binner.cycle(frame_start(), frame_end())
        binner.cycle(frame_start(), frame_end())
        first, second = frames(binner.beats)
        self.assertEqual(trailer(first)["frame"], 0xFFFF)
        self.assertEqual(trailer(second)["frame"], 0)


# ------------------------------------------------------------------ readout

class ReadoutTest(unittest.TestCase):

    def setUp(self):
        hit = coincidence(PROBE_A, 0, PROBE_B, 0, 0)
        self.binner = probe_binner((0, 0), (0, 0), open_frame=False)
        self.binner.cycle(hit, model.discarded_word(3))
        self.binner.cycle(hit, model.slab_window(10, 20, 1))
        self.binner.cycle(hit, frame_start())
        self.binner.cycle(hit, model.slab_window(0, 255, 127))
        self.binner.cycle(model.tof_scale(0x0300), coincidence(PROBE_A, 0, PROBE_B, 0, 4000))
        self.binner.cycle(model.tof_scale(0x0100), hit)
        self.binner.cycle(hit, hit)
        self.binner.cycle(frame_end(), hit)
        self.frame = frames(self.binner.beats)[0]

    def test_record_order_and_lengths(self):
        self.assertEqual(len(self.binner.beats), 16 * 130 + 6)
        for position, view in enumerate((0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15)):
            tile = self.frame[130 * position:130 * (position + 1)]
            self.assertEqual(tile[0], (1 << 60 | view << 56, 0))
            self.assertEqual(tile[-1], (2 << 60 | view << 56, 1))
            self.assertTrue(all(last == 0 for _, last in tile[1:-1]))
        lasts = [last for _, last in self.frame[-6:]]
        self.assertEqual(lasts, [0, 0, 0, 0, 0, 1])

    def test_data_beat_layout(self):
        tile = [[0] * 32 for _ in range(16)]
        tile[3][9] = 0x1111
        tile[3][10] = 0x2222
        tile[3][11] = 0xFFFF
        tile[15][31] = 7
        self.assertEqual(model.data_beat(tile, 26), 0xFFFF222211110000)
        self.assertEqual(model.data_beat(tile, 127), 7 << 48)
        self.assertEqual(self.frame[130 * 5 + 1 + 8 * 8 + 4][0], 3)

    def test_trailer_fields(self):
        counts = trailer(self.frame)
        self.assertEqual(counts["type"], 3)
        self.assertEqual(counts["frame"], 0)
        self.assertEqual(counts["dropped_records"], 0)
        self.assertEqual(counts["binned"], 4)
        self.assertEqual(counts["window_rejects"], 1)
        self.assertEqual(counts["discarded_words"], 1)
        self.assertEqual(counts["outside_frame"], 3)
        self.assertEqual(counts["discarded_markers"], 0)
        self.assertEqual(counts["out_of_tile"], [0, 1, 0, 0])
        self.assertEqual(counts["status"], 2 << 60)

    def test_counts_restart_after_frame_end(self):
        self.binner.cycle(model.discarded_word(2), coincidence(PROBE_A, 0, PROBE_B, 0, 0))
        self.binner.cycle(frame_start(), frame_end())
        second = frames(self.binner.beats)[1]
        counts = trailer(second)
        self.assertEqual(counts["frame"], 1)
        self.assertEqual(counts["binned"], 0)
        self.assertEqual(counts["discarded_words"], 1)
        self.assertEqual(counts["outside_frame"], 2)
        self.assertEqual(counts["out_of_tile"], [0, 0, 0, 0])
        self.assertEqual(total_counts(second), 0)


# ------------------------------------------------------------------ words and workload

class WordTest(unittest.TestCase):

    def test_coincidence_fields(self):
        word = coincidence(1023, 127, 512, 64, -4096, reserved=0x7FFF)
        self.assertEqual(model.field(word, 63, 62), 0)
        self.assertEqual(model.field(word, 61, 52), 1023)
        self.assertEqual(model.field(word, 51, 45), 127)
        self.assertEqual(model.field(word, 44, 35), 512)
        self.assertEqual(model.field(word, 34, 28), 64)
        self.assertEqual(model.signed(model.field(word, 27, 15), 13), -4096)

    def test_settings(self):
        binner = model.Binner()
        binner.cycle(view_entry(9, -16384, 0x7FFF) | 0x3F << 52, model.slab_window(3, 200, 17))
        binner.cycle(coordinate_entry(255, -1, 32767) | 0x3 << 56, model.tof_scale(0xFFFF))
        self.assertEqual((binner.cos[9], binner.sin[9]), (-16384, 32767))
        self.assertEqual((binner.sum_min, binner.sum_max, binner.difference_max), (3, 200, 17))
        self.assertEqual(binner.coordinates[255], (-1, 32767))
        self.assertEqual(binner.scale, 0xFFFF)

    def test_reset_values(self):
        binner = model.Binner()
        self.assertEqual(binner.cos, [0x4000] * 16)
        self.assertEqual(binner.sin, [0] * 16)
        self.assertEqual(binner.scale, 0x0100)
        self.assertEqual((binner.sum_min, binner.sum_max, binner.difference_max), (0, 255, 127))
        self.assertFalse(binner.frame_open)


class WorkloadTest(unittest.TestCase):

    def test_events_follow_the_definition(self):
        cycles = model.clinical_spread(seed=5, frames=2, frame_cycles=300)
        self.assertEqual(cycles, model.clinical_spread(seed=5, frames=2, frame_cycles=300))
        setup = 137
        self.assertEqual(len(cycles), setup + 2 * 300 + 1)
        self.assertEqual(cycles[setup][0], frame_start())
        self.assertEqual(cycles[setup + 300], (frame_end(), frame_start()))
        self.assertEqual(cycles[-1], (frame_end(), None))

        kept = 0
        previous = [None, None]
        for lane0, lane1 in cycles[setup:]:
            for lane, word in enumerate((lane0, lane1)):
                if word is None or model.field(word, 63, 62) != 0:
                    continue
                crystal_a = model.field(word, 61, 52)
                crystal_b = model.field(word, 44, 35)
                difference = (crystal_b - crystal_a) % 1024
                self.assertTrue(302 <= difference <= 721)
                self.assertTrue(model.field(word, 51, 45) < 64 and model.field(word, 34, 28) < 64)
                self.assertTrue(-2000 <= model.signed(model.field(word, 27, 15), 13) <= 2000)
                view = model.view_group(crystal_a, crystal_b)
                kept += view == previous[lane]
                previous[lane] = view
        self.assertTrue(0.45 < kept / 1198 < 0.65)

        binner = model.Binner()
        beats = binner.run(cycles)
        counts = [trailer(frame) for frame in frames(beats)]
        self.assertEqual([c["binned"] for c in counts], [599, 598])
        self.assertEqual([sum(c["out_of_tile"]) for c in counts], [0, 0])


if __name__ == "__main__":
    unittest.main()
