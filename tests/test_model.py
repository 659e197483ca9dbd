import collections
import pathlib
import random
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import shadbush_model as model  # noqa: E402

SPECIFICATION = (ROOT / "doc" / "specification.rst").read_text()
INTERFACE = (ROOT / "doc" / "interface.rst").read_text()
INTEGRATION = (ROOT / "doc" / "integration.rst").read_text()


def stated(number, text=SPECIFICATION):
    return "{:,}".format(number) in text


# cell format

KEEP_BYTES = {
    0b0000: 0, 0b0001: 1, 0b0010: 0, 0b0011: 2, 0b0100: 0, 0b0101: 1, 0b0110: 0, 0b0111: 3,
    0b1000: 0, 0b1001: 1, 0b1010: 0, 0b1011: 2, 0b1100: 0, 0b1101: 1, 0b1110: 0, 0b1111: 4,
}


@pytest.mark.parametrize("keep", range(16))
def test_keep_count_matches_interface_table(keep):
    assert model.keep_count(keep) == KEEP_BYTES[keep]


@pytest.mark.parametrize("length, cells", [
    (1, [(1, True)]),
    (60, [(60, True)]),
    (61, [(60, False), (1, True)]),
    (64, [(60, False), (4, True)]),
    (120, [(60, False), (60, True)]),
    (0, [(0, True)]),
])
def test_segmentation(length, cells):
    beats = model.packet_beats(bytes(range(length)))
    result = model.segment(beats, 2, 5)
    assert [(cell["length"], cell["last"]) for cell in result] == cells
    assert b"".join(cell["payload"] for cell in result) == bytes(range(length))


def test_null_tlast_after_full_cell_gives_zero_length_final_cell():
    beats = model.packet_beats(bytes(60), null_tail=True)
    assert len(beats) == 16 and beats[-1].keep == 0
    result = model.segment(beats, 0, 0)
    assert [(cell["length"], cell["last"]) for cell in result] == [(60, False), (0, True)]


def test_non_final_beats_carry_four_bytes_whatever_tkeep():
    beats = model.packet_beats(bytes(range(8)))
    beats[0] = beats[0]._replace(keep=0b0001)
    assert model.segment(beats, 0, 0)[0]["length"] == 8


def test_word_layout_header_and_masking():
    payload = bytes(range(1, 61))
    words = model.cell_words(13, True, 5, 6, payload)
    assert words[0] & 0xFFFFFFFF == 13 | (1 << 6) | (5 << 7) | (6 << 10)
    assert words[0] >> 32 == int.from_bytes(payload[0:4], "little")
    assert words[1] & 0xFF == payload[4]
    assert words[1] >> 56 == payload[11]
    assert words[2] == payload[12]
    assert words[3:] == [0] * 5


def test_parity_is_even_over_data_and_parity_bit():
    generator = random.Random(4)
    for _ in range(200):
        word = generator.getrandbits(64)
        assert (bin(word).count("1") + model.parity(word)) % 2 == 0


# admission

def transfers_of(switch, source):
    return switch.inputs[source].starts


@pytest.mark.parametrize("period", [1, 16])
def test_full_rate_60_byte_cells_are_never_held(period):
    neighbours = [model.Neighbour(buffers=4, period=period, delay=1) for _ in range(model.PORTS)]
    switch = model.Switch(neighbours=neighbours)
    for _ in range(40):
        switch.add(0, model.Packet(1, model.packet_beats(bytes(60))))
    switch.run(40 * 15 + 20)
    starts = transfers_of(switch, 0)
    assert len(starts) == 40
    assert all(b - a == 15 for a, b in zip(starts, starts[1:]))


def test_64_byte_packets_run_16_of_18_cycles():
    switch = model.Switch()
    for _ in range(60):
        switch.add(0, model.Packet(1, model.packet_beats(bytes(64))))
    switch.run(900)
    starts = transfers_of(switch, 0)
    window = [edge for edge in starts if 180 <= edge < 180 + 18 * 30]
    assert len(window) == 60


def test_token_bucket_limits_cell_starts():
    switch = model.Switch()
    for _ in range(200):
        switch.add(0, model.Packet(1, model.packet_beats(bytes(4))))
    switch.run(1000)
    starts = transfers_of(switch, 0)
    assert [b - a for a, b in zip(starts, starts[1:4])] == [3, 7, 9]
    assert all(b - a >= 3 for a, b in zip(starts, starts[1:]))
    for first in range(len(starts)):
        for last in range(first, len(starts)):
            window = starts[last] - starts[first] + 1
            assert last - first + 1 <= 2 + window / 9


def test_disabled_port_drops_whole_packets_without_slots():
    switch = model.Switch()
    switch.inputs[4].enable = False
    switch.add(4, model.Packet(2, model.packet_beats(bytes(100))))
    switch.add(4, model.Packet(2, model.packet_beats(bytes(3))))
    switch.run(60)
    port = switch.inputs[4]
    assert port.drop_count == 2
    assert not switch.delivered
    assert port.occupancy() == (0, 64)


def test_disabled_output_drops_packets_at_every_input():
    switch = model.Switch()
    assert switch.write(0x014, 1 << 2) == model.OKAY
    for i in range(model.PORTS):
        switch.add(i, model.Packet(2, model.packet_beats(bytes(100))))
        switch.add(i, model.Packet(3, model.packet_beats(bytes(8))))
        switch.add(i, model.Packet(2, model.packet_beats(bytes(1))))
    switch.run(400)
    assert switch.idle()
    assert [cell.destination for cell in switch.delivered] == [3] * model.PORTS
    for i, port in enumerate(switch.inputs):
        assert switch.read(0x020 + 4 * i) == (model.OKAY, 2)
        assert port.occupancy() == (0, 64)
        assert len(port.starts) == 1


def test_drop_count_saturates_for_a_disabled_output():
    switch = model.Switch()
    switch.write(0x014, 1 << 6)
    switch.inputs[1].drop_count = model.DROP_COUNT_MAX - 1
    for _ in range(3):
        switch.add(1, model.Packet(6, model.packet_beats(bytes(4))))
    switch.run(60)
    assert switch.read(0x024) == (model.OKAY, 0xFFFF)


def tready_trace(switch, edges):
    trace = []
    for _ in range(edges):
        switch.step()
        trace.append([port.tready for port in switch.inputs])
    return trace


def test_dropped_packets_meet_tready_as_at_a_disabled_port():
    runs = []
    for disable in ("port", "output"):
        switch = model.Switch()
        if disable == "port":
            switch.write(0x004, 0xFF & ~(1 << 5))
        else:
            switch.write(0x014, 1 << 4)
        switch.step()
        generator = random.Random(17)
        for _ in range(60):
            length = generator.choice([5, 30, 60, 64])
            switch.add(5, model.Packet(4, model.packet_beats(bytes(length))))
        runs.append((tready_trace(switch, 800), switch.inputs[5].drop_count, switch.inputs[5].starts))
    assert runs[0] == runs[1]
    assert runs[0][1] == 60 and not runs[0][2]


def test_one_beat_packet_dropped_for_its_output_holds_tready_one_edge():
    switch = model.Switch()
    switch.write(0x014, 1 << 4)
    switch.step()
    for _ in range(5):
        switch.add(5, model.Packet(4, model.packet_beats(bytes(4))))
    trace = tready_trace(switch, 40)
    ready = [edge[5] for edge in trace]
    assert switch.inputs[5].drop_count == 5 and not switch.inputs[5].starts
    assert ready[:12] == [False, True] * 5 + [True, True]


def test_output_disable_is_sampled_at_the_first_beat():
    switch = model.Switch()
    switch.add(0, model.Packet(1, model.packet_beats(bytes(200))))
    switch.add(0, model.Packet(1, model.packet_beats(bytes(200))))
    switch.add(0, model.Packet(1, model.packet_beats(bytes(20))))
    port = switch.inputs[0]
    while port.beat < 5:
        switch.step()
    switch.write(0x014, 1 << 1)
    while len(port.source) > 2 or port.beat < 20:
        switch.step()
    assert port.drop
    switch.write(0x014, 0)
    switch.run(600)
    assert switch.idle()
    assert [cell.length for cell in switch.delivered] == [60, 60, 60, 20, 20]
    assert port.drop_count == 1


def test_queued_cells_leave_after_their_output_is_disabled():
    neighbours = [model.Neighbour(buffers=4, period=8, delay=1) for _ in range(model.PORTS)]
    neighbours[5] = model.Neighbour(buffers=4, period=8, delay=1, advertise_at=600)
    switch = model.Switch(neighbours=neighbours)
    for i in (0, 1):
        for _ in range(6):
            switch.add(i, model.Packet(5, model.packet_beats(bytes(60))))
        for _ in range(4):
            switch.add(i, model.Packet(5, model.packet_beats(bytes(60)), earliest=300))
            switch.add(i, model.Packet(6, model.packet_beats(bytes(60)), earliest=300))
    switch.run(200)
    assert [port.occupancy()[0] for port in switch.inputs[:2]] == [6, 6]
    switch.write(0x014, 1 << 5)
    switch.run(1400)
    assert switch.idle()
    delivered = collections.Counter((cell.source, cell.destination) for cell in switch.delivered)
    assert delivered == {(0, 5): 6, (1, 5): 6, (0, 6): 4, (1, 6): 4}
    assert [switch.read(0x020 + 4 * i)[1] for i in (0, 1)] == [4, 4]


def test_stalled_output_keeps_its_pair_and_the_input_slots():
    neighbours = [model.Neighbour(buffers=4, period=8, delay=1) for _ in range(model.PORTS)]
    neighbours[5] = model.Neighbour(buffers=2, period=10 ** 6, delay=10 ** 6, advertise_at=300)
    switch = model.Switch(40, neighbours=neighbours)
    for _ in range(4):
        switch.add(0, model.Packet(5, model.packet_beats(bytes(60))))
    for _ in range(60):
        switch.add(0, model.Packet(6, model.packet_beats(bytes(60))))
    switch.run(250)
    switch.write(0x014, 1 << 5)
    switch.run(3000)
    assert switch.scheduler.partner[5] == 0
    assert switch.read(0x040) == (model.OKAY, 40)
    assert sum(1 for cell in switch.delivered if cell.destination == 5) == 2
    assert switch.inputs[0].drop_count == 0


def test_cells_of_one_input_leave_in_order():
    switch = model.Switch()
    generator = random.Random(11)
    for _ in range(50):
        switch.add(3, model.Packet(generator.choice([0, 6]), model.packet_beats(bytes(generator.randint(1, 130)))))
    switch.run(3000)
    for destination in (0, 6):
        sequence = [cell.sequence for cell in switch.delivered if cell.destination == destination]
        assert sequence == sorted(sequence)
    assert switch.idle()
    assert switch.inputs[3].occupancy() == (0, 64)


def test_write_buffer_holds_one_beat_bursts_during_reads():
    neighbours = [model.Neighbour(buffers=4, period=8, delay=1) for _ in range(model.PORTS)]
    neighbours[1] = model.Neighbour(buffers=4, period=8, delay=1, advertise_at=700)
    switch = model.Switch(neighbours=neighbours)
    for _ in range(40):
        switch.add(0, model.Packet(1, model.packet_beats(bytes(60))))
    for _ in range(300):
        switch.add(0, model.Packet(2, model.packet_beats(bytes(1))))
    switch.run(3500)
    assert switch.inputs[0].most_pending <= 1 < model.WRITE_LIMIT < model.WRITE_BUFFER_DEPTH
    assert sum(1 for cell in switch.delivered if cell.destination == 1) == 40


# latency and throughput

def test_uncontended_latency_is_nine_for_every_length():
    waits = model.run_latency()
    assert sorted(waits) == list(range(1, 61))
    assert set(waits.values()) == {9}
    assert model.uncontended_latency_edges() == 9 <= model.LATENCY_BOUND


@pytest.mark.parametrize("stagger", [False, True])
def test_peak_workload_throughput(stagger):
    result = model.run_workload(stagger=stagger, seed=2)
    assert result["throughput_pct"] == pytest.approx(100.0)
    assert result["latency_min"] == 9
    assert result["write_buffer_max"] == 1


def test_throughput_does_not_depend_on_cells_per_input():
    assert model.run_workload(cells_per_input=40)["throughput_pct"] == pytest.approx(100.0)


# credits

def test_credit_return_beyond_fifteen_is_ignored_and_flagged():
    results = model.run_credit_rules()
    assert results["return_beyond_max"] == (15, True)


def test_credit_return_with_grant_leaves_counter_unchanged():
    grants, credit, error = model.run_credit_rules()["return_with_grant"]
    assert grants == {5: 2}
    assert credit == 15 and not error


def test_pair_without_credit_stays_matched():
    neighbours = [model.Neighbour(buffers=1, period=200, delay=200) for _ in range(model.PORTS)]
    switch = model.Switch(neighbours=neighbours)
    for _ in range(3):
        switch.add(0, model.Packet(0, model.packet_beats(bytes(8))))
    switch.add(1, model.Packet(0, model.packet_beats(bytes(8)), earliest=30))
    switch.run(120)
    assert switch.scheduler.partner[0] == 0
    assert switch.scheduler.credit_stalls > 0


# starvation

def test_drain_and_service_bounds():
    assert model.drain_bound(64) == 72 * 66 == 4752
    assert model.service_bound(64) == 8 * 127 == 1016
    assert stated(4752) and stated(1016)


@pytest.mark.parametrize("cells", range(40, 65))
def test_starvation_bound_formula(cells):
    assert model.service_bound(cells) < model.drain_bound(cells)
    assert model.starvation_bound(cells) == 792 * cells + 49648


def test_starvation_bound_stated():
    assert model.starvation_bound(64) == 100336
    assert model.starvation_bound(40) == 81328
    assert "792 C + 49,648" in SPECIFICATION
    assert stated(100336) and stated(81328)
    assert model.slow_output_bound(16) == 15240 and stated(15240)
    assert model.slow_stream_bound(16) == 9912 and stated(9912)


def test_hotspot_case():
    result = model.run_hotspot()
    assert result["worst_wait"] == 1095 and stated(1095)
    assert result["worst_wait"] <= model.starvation_bound()
    assert result["credit_stalls"] == 0


def test_hotspot_without_service_limit_waits_for_the_drain():
    result = model.run_hotspot(service_limit=10 ** 6)
    assert result["worst_wait"] == 4807 and stated(4807)
    assert result["worst_wait"] <= model.drain_bound(64) + 8 * 64


def test_slow_egress_case():
    result = model.run_slow_egress()
    assert result["worst_wait"] == 2091 and stated(2091)
    assert result["worst_wait"] <= model.slow_output_bound(16)
    assert result["served_0"] > 300 and result["served_1"] > 300
    assert result["most_held"] <= 4


def test_slow_egress_starves_without_service_limit():
    result = model.run_slow_egress(service_limit=10 ** 6)
    assert min(result["served_0"], result["served_1"]) == 4


def test_slow_stream_case():
    result = model.run_slow_stream()
    assert result["victim_wait"] == 641 and stated(641)
    assert result["victim_wait"] <= model.slow_stream_bound(16)
    assert result["served"] > 850


def test_slow_stream_waits_for_the_stream_without_the_urgent_hold():
    result = model.run_slow_stream(hold_for_urgent=False)
    assert result["victim_wait"] is None
    assert result["served"] > 850


def test_streams_case():
    result = model.run_streams()
    assert result["victim_wait"] == 275 and stated(275)
    assert result["victim_wait"] <= model.WAIT_LIMIT + 3 + 8 + 8 + model.GRANT_TO_OUTPUT


def test_streams_starve_without_wait_limit():
    assert model.run_streams(wait_limit=10 ** 9)["victim_wait"] is None


def test_random_traffic_stays_under_the_bound():
    generator = random.Random(21)
    neighbours = [model.Neighbour(buffers=4, period=8, delay=generator.randint(1, 8)) for _ in range(model.PORTS)]
    switch = model.Switch(neighbours=neighbours)
    for i in range(model.PORTS):
        for _ in range(60):
            length = generator.choice([1, 4, 13, 20, 60, 64, 100])
            switch.add(i, model.Packet(generator.randrange(model.PORTS), model.packet_beats(bytes(length))))
    switch.run(6000)
    assert switch.idle()
    assert max(cell.wait for cell in switch.delivered) <= model.starvation_bound()
    assert switch.scheduler.credit_stalls == 0


# floorplan, grid, budgets, resets

def test_outline_and_slots():
    shape = model.outline()
    assert shape["area_mm2"] == pytest.approx(4.773, abs=0.001)
    assert shape["width_um"] == pytest.approx(4383.84, abs=0.005)
    assert shape["height_um"] == pytest.approx(1088.64, abs=0.005)
    assert shape["die_width_um"] == pytest.approx(4404.00, abs=0.005)
    assert shape["die_height_um"] == pytest.approx(1111.32, abs=0.005)
    assert shape["width_um"] / shape["height_um"] == pytest.approx(4.0, abs=0.05)
    layout = model.slots()
    assert layout["pitch_um"] == pytest.approx(535.68, abs=0.001)
    assert layout["west_region_um"] == pytest.approx(98.40, abs=0.005)
    assert model.track_shift_um() == pytest.approx(0.39, abs=0.001)
    assert layout["logic_column_um"] == pytest.approx(294.46, abs=0.005)
    assert layout["south_band_um"] == pytest.approx(304.16, abs=0.005)
    for figure in ("4,383.84", "1,088.64", "4,404.00", "1,111.32", "535.68", "98.40", "294.46", "304.16", "4.773"):
        assert figure in SPECIFICATION
    assert "4,404" in INTEGRATION and "1,111" in INTEGRATION and "535.68" in INTEGRATION


def test_tap_positions_and_currents():
    positions = model.tap_positions(model.outline()["die_width_um"])
    assert len(positions) == 12
    for x in positions:
        assert "{:,.1f}".format(x) in SPECIFICATION
    assert "183.5" in INTEGRATION and "4,220.5" in INTEGRATION
    currents = model.tap_currents_ma(1.25 * model.WORKLOAD_POWER_W)
    assert max(currents) == pytest.approx(31.3, abs=0.05)
    assert sum(currents) == pytest.approx(150.5, abs=0.1)


def test_read_slack():
    assert model.read_slack_ns() == pytest.approx(1.07, abs=0.005)
    assert model.read_slack_ns(0.8) == pytest.approx(1.87, abs=0.005)


def test_reset_lengths():
    lengths = model.reset_lengths()
    assert lengths["core_clk_cycles"] == 4 and lengths["lite_clk_cycles"] == 4
    assert lengths["core_held_cycles"] == 3
    assert lengths["lite_edges_in_core_reset"] >= 1
    assert lengths["clk_edges_in_lite_reset"] >= 1
    assert lengths["credit_edge_after_release"] == 4
    assert "4 ``clk`` cycles for ``rst_n`` and 4 ``lite_clk`` cycles" in INTERFACE
    assert "fourth rising edge" in INTEGRATION


# register file

def test_register_reset_values_and_revision():
    for cells, config in ((40, 0x0001_0828), (64, 0x0001_0840)):
        switch = model.Switch(cells)
        switch.lite_reset()
        assert switch.read(0x000) == (model.OKAY, config)
        assert "0x{:04X}_{:04X}".format(config >> 16, config & 0xFFFF) in INTERFACE
        assert config >> 16 & 0xF == model.REVISION == 1
        assert switch.read(0x004) == (model.OKAY, 0)
        assert switch.read(0x014) == (model.OKAY, 0)
    assert "revision of the register map, 1" in INTERFACE
    assert "Revision 0 is the design without it" in INTERFACE


def test_output_disable_read_and_write():
    switch = model.Switch()
    assert switch.write(0x014, 0xFFFF_FFA5) == model.OKAY
    assert switch.read(0x014) == (model.OKAY, 0xA5)
    assert switch.read(0x017) == (model.OKAY, 0xA5)
    assert switch.write(0x014, 0x3C, strobe=0b1110) == model.OKAY
    assert switch.read(0x014) == (model.OKAY, 0xA5)
    assert switch.write(0x014, 0x3C, strobe=0b0001) == model.OKAY
    assert switch.read(0x014) == (model.OKAY, 0x3C)
    assert switch.write(0x000, 0xFF) == model.OKAY
    assert switch.read(0x000)[1] & 0xFF == 64
    switch.lite_reset()
    assert switch.read(0x014) == (model.OKAY, 0)


@pytest.mark.parametrize("address", [0x018, 0x01C, 0x080, 0x104, 0x114])
def test_unmapped_addresses(address):
    switch = model.Switch()
    assert switch.read(address) == (model.DECERR, 0)
    assert switch.write(address, 0xFF) == model.DECERR
    assert switch.read(0x014) == (model.OKAY, 0) and switch.read(0x004) == (model.OKAY, 0xFF)
    switch.core_in_reset = True
    assert switch.read(address) == (model.DECERR, 0)


def test_lite_side_registers_answer_during_a_core_reset():
    switch = model.Switch()
    switch.write(0x014, 1 << 3)
    switch.add(2, model.Packet(3, model.packet_beats(bytes(8))))
    switch.run(20)
    assert switch.read(0x028) == (model.OKAY, 1)
    switch.core_in_reset = True
    switch.run(4)
    assert switch.read(0x000) == (model.OKAY, 0x0001_0840)
    assert switch.write(0x004, 0x7F) == model.OKAY
    assert switch.write(0x014, 0x81) == model.OKAY
    assert switch.read(0x004) == (model.OKAY, 0x7F)
    assert switch.read(0x014) == (model.OKAY, 0x81)
    for address in (0x008, 0x010, 0x028, 0x040, 0x060):
        assert switch.read(address) == (model.SLVERR, 0)
    assert switch.write(0x008, 0xFF) == model.SLVERR
    assert switch.write(0x00C, 1) == model.SLVERR
    switch.core_in_reset = False
    switch.run(4)
    assert switch.read(0x014) == (model.OKAY, 0x81)
    assert switch.read(0x028) == (model.OKAY, 0)
    assert switch.read(0x048) == (model.OKAY, 64 << 16)
    assert "every register except CONFIG, PORT_ENABLE and OUTPUT_DISABLE" in INTERFACE


def test_memory_test_idle_depends_on_port_enable_only():
    switch = model.Switch()
    switch.write(0x014, 0xFF)
    switch.run(20)
    assert not switch.memory_test_allowed()
    assert switch.write(0x00C, 1) == model.SLVERR
    switch.write(0x004, 0)
    assert switch.memory_test_allowed()


def test_command_line():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "shadbush_model.py"), "--help"],
                            capture_output=True, text=True, check=True)
    for command in ("figures", "latency", "workload", "starvation", "segment"):
        assert command in result.stdout
    result = subprocess.run([sys.executable, str(ROOT / "model" / "shadbush_model.py"), "segment", "64"],
                            capture_output=True, text=True, check=True)
    assert "cell length 60 last 0" in result.stdout and "cell length 4 last 1" in result.stdout
