#!/usr/bin/env python3
"""Cycle-level reference model of the Shadbush-VOQ switching core."""

import argparse
import collections
import math
import random
import sys

PORTS = 8
WORDS_PER_CELL = 8
BEATS_PER_CELL = 15
CELL_PAYLOAD_BYTES = 60
CELL_CYCLES = 8

TOKEN_DEPTH = 18
TOKEN_COST = 9
SERVICE_LIMIT = 64
WAIT_LIMIT = 256
CREDIT_MAX = 15
WRITE_BUFFER_DEPTH = 4
WRITE_LIMIT = 3
DROP_COUNT_MAX = 0xFFFF

CELLS_PER_INPUT = 64
CELLS_PER_INPUT_RANGE = (40, 64)
LATENCY_BOUND = 11

# edges from the grant register to the first word on out{j}_data
GRANT_TO_OUTPUT = 5
# edges from the last beat to the scheduler's copy of the non-empty flag
BEAT_TO_FLAG = 3

CLK_PERIOD_NS = 7.142
SYNCHRONIZER_STAGES = 2
RESET_MIN_CYCLES = 4

MACRO_AREA_UM2 = 93180.53
MACRO_WIDTH_UM = 784.48
MACRO_HEIGHT_UM = 118.78
MACROS = 16
PLANNED_CELL_AREA_MM2 = 0.8
UTILIZATION = 0.48
ASPECT = 4.0
SITE_UM = 0.48
ROW_PAIR_UM = 7.56
WEST_REGION_MIN_UM = 96.0
MACRO_BACK_GAP_UM = 2.88
MACRO_PIN_DEPTH_UM = 0.13
DIE_MARGIN_X_UM = 10.08
DIE_MARGIN_Y_UM = 11.34
SUPPLY_TAPS = 12
WORKLOAD_POWER_W = 0.130

# register map
REGISTERS = {"CONFIG": 0x000, "PORT_ENABLE": 0x004, "CREDIT_ERROR": 0x008, "BIST_CONTROL": 0x00C,
             "BIST_STATUS": 0x010, "OUTPUT_DISABLE": 0x014}
REGISTER_ARRAYS = {"DROP_COUNT": 0x020, "OCCUPANCY": 0x040, "CREDIT": 0x060}
LITE_SIDE = ("CONFIG", "PORT_ENABLE", "OUTPUT_DISABLE")
REVISION = 1
OKAY = 0b00
SLVERR = 0b10
DECERR = 0b11


# cell format

def keep_count(keep):
    count = 0
    while count < 4 and (keep >> count) & 1:
        count += 1
    return count


def header(length, last, source, destination):
    return (length & 0x3F) | (int(last) << 6) | ((source & 7) << 7) | ((destination & 7) << 10)


def parity(word):
    return bin(word).count("1") & 1


def cell_words(length, last, source, destination, payload):
    data = bytes(payload[:length]).ljust(CELL_PAYLOAD_BYTES, b"\0")
    words = [header(length, last, source, destination) | (int.from_bytes(data[0:4], "little") << 32)]
    for k in range(1, WORDS_PER_CELL):
        start = 4 + 8 * (k - 1)
        words.append(int.from_bytes(data[start:start + 8], "little"))
    return words


Beat = collections.namedtuple("Beat", "data keep last")


def packet_beats(payload, null_tail=False):
    payload = bytes(payload)
    beats = []
    for start in range(0, len(payload), 4):
        chunk = payload[start:start + 4]
        beats.append(Beat(chunk.ljust(4, b"\0"), (1 << len(chunk)) - 1, False))
    if not beats or null_tail:
        beats.append(Beat(b"\0\0\0\0", 0, False))
    beats[-1] = beats[-1]._replace(last=True)
    return beats


def segment(beats, source, destination):
    """Cells (length, last, payload) that the ingress builds from one packet's beats."""
    cells = []
    payload = b""
    count = 0
    for beat in beats:
        size = keep_count(beat.keep) if beat.last else 4
        payload += bytes(beat.data[:size])
        count += 1
        if beat.last or count == BEATS_PER_CELL:
            cells.append((len(payload), beat.last, payload))
            payload = b""
            count = 0
    return [dict(length=length, last=last, source=source, destination=destination, payload=data)
            for length, last, data in cells]


def decode(address):
    """Register name and array index of an AXI4-Lite address, or None when it is unmapped."""
    offset = address & 0xFFC
    for name, base in REGISTERS.items():
        if offset == base:
            return name, None
    for name, base in REGISTER_ARRAYS.items():
        if base <= offset < base + 4 * PORTS:
            return name, (offset - base) // 4
    return None


# traffic and neighbours

class Packet:
    def __init__(self, destination, beats, earliest=0):
        self.destination = destination
        self.beats = list(beats)
        self.earliest = earliest


class Neighbour:
    """Egress neighbour: a buffer of cells drained one per period, one credit pulse per drained cell."""

    def __init__(self, buffers=8, period=1, delay=1, advertise_at=0):
        self.buffers = buffers
        self.period = period
        self.delay = delay
        self.held = 0
        self.most_held = 0
        self.pulses = set()
        self.drains = collections.deque()
        self.last_drain = -period
        self.words = 0
        for k in range(buffers):
            self.pulses.add(advertise_at + k)

    def _pulse(self, edge):
        while edge in self.pulses:
            edge += 1
        self.pulses.add(edge)
        return edge

    def sample(self, edge, word):
        if word is None:
            return
        if word["sop"]:
            self.held += 1
            self.most_held = max(self.most_held, self.held)
            if self.held > self.buffers:
                raise AssertionError("egress neighbour overrun at edge %d" % edge)
            self.words = 0
        self.words += 1
        if word["eoc"]:
            if self.words != WORDS_PER_CELL:
                raise AssertionError("cell of %d words at edge %d" % (self.words, edge))
            drain = max(edge + self.delay, self.last_drain + self.period)
            drain = self._pulse(drain)
            self.last_drain = drain
            self.drains.append(drain)

    def credit(self, edge):
        while self.drains and self.drains[0] <= edge:
            self.drains.popleft()
            self.held -= 1
        if edge in self.pulses:
            self.pulses.discard(edge)
            return 1
        return 0


class Cell:
    __slots__ = ("source", "destination", "slot", "length", "last", "payload", "sequence",
                 "first_beat_edge", "last_beat_edge", "link_edge", "grant_edge", "first_word_edge")

    def __init__(self, source, destination, slot, sequence, edge):
        self.source = source
        self.destination = destination
        self.slot = slot
        self.length = 0
        self.last = False
        self.payload = b""
        self.sequence = sequence
        self.first_beat_edge = edge
        self.last_beat_edge = None
        self.link_edge = None
        self.grant_edge = None
        self.first_word_edge = None

    @property
    def wait(self):
        return self.first_word_edge - self.last_beat_edge


# switch

class Input:
    def __init__(self, index, cells_per_input):
        self.index = index
        self.source = collections.deque()
        self.beat = 0
        self.tready = False
        self.token = TOKEN_DEPTH
        # start enabled, unlike the register file, so that traffic runs without a register write
        self.enable = True
        self.in_packet = False
        self.drop = False
        self.destination = 0
        self.cell = None
        self.beat_in_cell = 0
        self.drop_count = 0
        self.held_after_drop = None
        self.free = collections.deque(range(cells_per_input))
        self.fresh = cells_per_input
        self.release_offer = None
        self.release_waited = False
        self.dequeued = (None, None)
        self.queues = [collections.deque() for _ in range(PORTS)]
        self.write_buffer = []
        self.next_pushes = []
        self.words_counted = 0
        self.closing = []
        self.reads = []
        self.grant = None
        self.most_pending = 0
        self.starts = []
        self.sequence = 0

    def occupancy(self):
        return sum(len(queue) for queue in self.queues), len(self.free)


class Scheduler:
    def __init__(self, service_limit=SERVICE_LIMIT, wait_limit=WAIT_LIMIT, hold_for_urgent=True):
        self.service_limit = service_limit
        self.wait_limit = wait_limit
        self.hold_for_urgent = hold_for_urgent
        self.partner = [None] * PORTS
        self.input_busy = [False] * PORTS
        self.last_grant = [0] * PORTS
        self.request_pointer = [0] * PORTS
        self.grant_pointer = [0] * PORTS
        self.credit = [0] * PORTS
        self.credit_error = [False] * PORTS
        self.service = [0] * PORTS
        self.wait = [[0] * PORTS for _ in range(PORTS)]
        self.flag = [[False] * PORTS for _ in range(PORTS)]
        self.hold = [False] * PORTS
        self.credit_stalls = 0

    def round(self, edge, credit_return, nonempty):
        grants = {}
        credit_before = list(self.credit)

        # service limit hold, registered from the state before this round
        hold = [False] * PORTS
        for j in range(PORTS):
            i = self.partner[j]
            if i is None or self.service[j] < self.service_limit:
                continue
            others = any(self.flag[k][j] for k in range(PORTS) if k != i)
            urgent = any(self.wait[i][k] >= self.wait_limit for k in range(PORTS) if k != j)
            if others or (self.hold_for_urgent and urgent):
                hold[i] = True

        # continue decisions
        for j in range(PORTS):
            i = self.partner[j]
            if i is None or edge - self.last_grant[j] < CELL_CYCLES:
                continue
            if not self.flag[i][j]:
                self.partner[j] = None
                self.input_busy[i] = False
            elif self.credit[j] > 0:
                grants[i] = j
                self.last_grant[j] = edge
                self.service[j] = min(self.service[j] + 1, self.service_limit)
            else:
                self.credit_stalls += 1

        # requests
        requests = collections.defaultdict(list)
        for i in range(PORTS):
            if self.input_busy[i]:
                continue
            urgent = [(self.request_pointer[i] + k) % PORTS for k in range(PORTS)
                      if self.wait[i][(self.request_pointer[i] + k) % PORTS] >= self.wait_limit]
            if urgent:
                j = urgent[0]
                if self.partner[j] is None and self.credit[j] > 0:
                    requests[j].append(i)
                continue
            for k in range(PORTS):
                j = (self.request_pointer[i] + k) % PORTS
                if self.flag[i][j] and self.partner[j] is None and self.credit[j] > 0:
                    requests[j].append(i)
                    break

        # grants
        for j, inputs in requests.items():
            i = min(inputs, key=lambda x: (x - self.grant_pointer[j]) % PORTS)
            self.partner[j] = i
            self.input_busy[i] = True
            self.last_grant[j] = edge
            self.service[j] = 1
            self.request_pointer[i] = (j + 1) % PORTS
            self.grant_pointer[j] = (i + 1) % PORTS
            grants[i] = j

        # credits
        granted = set(grants.values())
        for j in range(PORTS):
            taken = 1 if j in granted else 0
            count = self.credit[j] + credit_return[j] - taken
            if count > CREDIT_MAX:
                count = self.credit[j] - taken
                self.credit_error[j] = True
            self.credit[j] = count

        # wait counters
        for i in range(PORTS):
            for j in range(PORTS):
                if not nonempty[i][j]:
                    self.wait[i][j] = 0
                elif self.flag[i][j] and credit_before[j] > 0:
                    self.wait[i][j] = min(self.wait[i][j] + 1, self.wait_limit)
        return grants, hold


class Switch:
    def __init__(self, cells_per_input=CELLS_PER_INPUT, service_limit=SERVICE_LIMIT,
                 wait_limit=WAIT_LIMIT, neighbours=None, hold_for_urgent=True):
        if not CELLS_PER_INPUT_RANGE[0] <= cells_per_input <= CELLS_PER_INPUT_RANGE[1]:
            raise ValueError("CELLS_PER_INPUT must lie in 40..64")
        self.cells_per_input = cells_per_input
        self.inputs = [Input(i, cells_per_input) for i in range(PORTS)]
        self.scheduler = Scheduler(service_limit, wait_limit, hold_for_urgent)
        self.neighbours = neighbours or [Neighbour() for _ in range(PORTS)]
        self.credit_register = [0] * PORTS
        self.outputs = collections.defaultdict(dict)
        self.driven = [None] * PORTS
        self.delivered = []
        self.edge = 0
        self.output_disable = 0
        # the inputs read OUTPUT_DISABLE through a copy one clk edge behind the register
        self.output_disable_core = 0
        self.core_in_reset = False

    def add(self, source, packet):
        self.inputs[source].source.append(packet)

    def _transfer(self, port, edge):
        if not port.tready or not port.source:
            return False
        packet = port.source[0]
        if packet.earliest > edge:
            return False
        beat = packet.beats[port.beat]
        port.beat += 1
        if port.beat == len(packet.beats):
            port.source.popleft()
            port.beat = 0
        start = False

        # packet start
        if not port.in_packet:
            port.in_packet = True
            port.drop = not port.enable or bool(self.output_disable_core >> packet.destination & 1)
            port.destination = packet.destination
            if port.drop:
                port.drop_count = min(port.drop_count + 1, DROP_COUNT_MAX)
            # the ready decision at this edge reads PORT_ENABLE alone, so a one-beat packet
            # dropped for its output is taken there for a kept one-beat cell
            if port.enable and port.drop and beat.last:
                port.held_after_drop = edge

        if port.drop:
            if beat.last:
                port.in_packet = False
            return False

        # cell start
        if port.cell is None:
            if port.token < TOKEN_COST:
                raise AssertionError("cell start without a token at input %d" % port.index)
            if not port.free:
                raise AssertionError("cell start without a free slot at input %d" % port.index)
            port.cell = Cell(port.index, port.destination, port.free.popleft(), port.sequence, edge)
            port.fresh = max(port.fresh - 1, 0)
            port.sequence += 1
            port.beat_in_cell = 0
            port.starts.append(edge)
            start = True

        cell = port.cell
        size = keep_count(beat.keep) if beat.last else 4
        cell.payload += bytes(beat.data[:size])
        position = port.beat_in_cell
        closes = beat.last or position == BEATS_PER_CELL - 1
        if closes:
            last_word = (position + 1) // 2
            if last_word:
                port.next_pushes.append((cell.slot, last_word))
            port.next_pushes.append((cell.slot, 0))
            cell.length = len(cell.payload)
            cell.last = beat.last
            cell.last_beat_edge = edge
            port.closing.append((edge + 2, cell))
            port.cell = None
            if beat.last:
                port.in_packet = False
        elif position >= 2 and position % 2 == 0:
            port.next_pushes.append((cell.slot, position // 2))
        port.beat_in_cell += 1
        return start

    def _next_tready(self, port, hold):
        # words held or pushed this cycle, from the beat in the input register, and from this beat
        if port.words_counted + len(port.next_pushes) > WRITE_LIMIT:
            return False
        if port.held_after_drop == self.edge:
            return False
        if port.in_packet and (port.drop or port.cell is not None):
            return True
        started = bool(port.starts) and port.starts[-1] >= self.edge - 1
        return port.token >= TOKEN_COST and len(port.free) > 0 and not hold and not started

    def step(self):
        edge = self.edge
        if self.core_in_reset:
            self._clear_core()
            for neighbour in self.neighbours:
                neighbour.credit(edge)
            self.edge += 1
            return
        scheduler = self.scheduler
        nonempty = [[len(queue) > 0 for queue in port.queues] for port in self.inputs]
        releases = []

        # read ports
        for port in self.inputs:
            if port.grant is not None:
                output = port.grant
                if not port.queues[output]:
                    raise AssertionError("dequeue of an empty queue %d.%d" % (port.index, output))
                cell = port.queues[output].popleft()
                port.dequeued = (output, edge)
                cell.grant_edge = edge - 1
                cell.first_word_edge = edge - 1 + GRANT_TO_OUTPUT
                port.reads.append(cell)
                words = cell_words(cell.length, cell.last, cell.source, cell.destination, cell.payload)
                for w, word in enumerate(words):
                    slot = self.outputs[cell.first_word_edge + w]
                    if output in slot:
                        raise AssertionError("two words for output %d at edge %d" % (output, edge))
                    slot[output] = dict(data=word, sop=w == 0, eoc=w == 7, last=cell.last,
                                        src=cell.source, par=parity(word), cell=cell)
                port.grant = None
            read_bank = None
            for cell in list(port.reads):
                w = edge - cell.grant_edge - 2
                if 0 <= w < WORDS_PER_CELL:
                    read_bank = w & 1
                    if any(entry[0] == cell.slot and entry[1] == w for entry in port.write_buffer):
                        raise AssertionError("word read before it was written")
                if w == WORDS_PER_CELL - 1:
                    releases.append((port, cell.slot))
                    port.reads.remove(cell)

            # write buffer
            port.words_counted = len(port.write_buffer) + len(port.next_pushes)
            for bank in (0, 1):
                if bank == read_bank:
                    continue
                for entry in port.write_buffer:
                    if entry[1] & 1 == bank and entry[2] < edge:
                        port.write_buffer.remove(entry)
                        break
            if len(port.write_buffer) > WRITE_BUFFER_DEPTH:
                raise AssertionError("write buffer overflow at input %d" % port.index)
            port.most_pending = max(port.most_pending, len(port.write_buffer))
            port.write_buffer.extend((slot, word, edge) for slot, word in port.next_pushes)
            port.next_pushes = []

        # ingress
        released = []
        for port in self.inputs:
            list_entries = len(port.free) - port.fresh
            start = self._transfer(port, edge)
            port.token = min(port.token + 1, TOKEN_DEPTH) - TOKEN_COST * start

            # links and releases
            # the next pointers have one write port, so a release that must extend a
            # non-empty free list waits a cycle while a link extends a non-empty queue
            link_append = False
            for link_edge, cell in list(port.closing):
                if link_edge == edge:
                    queue = cell.destination
                    before = len(port.queues[queue]) + (port.dequeued[0] == queue and port.dequeued[1] >= edge - 1)
                    link_append = link_append or before > 0
                    cell.link_edge = edge
                    port.queues[queue].append(cell)
                    port.closing.remove((link_edge, cell))
            if port.release_offer is not None:
                if link_append and list_entries > 0 and not port.release_waited:
                    port.release_waited = True
                else:
                    released.append((port, port.release_offer))
                    port.release_offer = None
                    port.release_waited = False
        for port, slot in releases:
            if port.release_offer is not None:
                raise AssertionError("two releases waiting at input %d" % port.index)
            port.release_offer = slot

        # scheduler
        grants, hold = scheduler.round(edge, self.credit_register, nonempty)
        for i, j in grants.items():
            self.inputs[i].grant = j

        # egress and neighbours
        current = self.outputs.pop(edge, {})
        for j in range(PORTS):
            self.neighbours[j].sample(edge, self.driven[j])
            word = current.get(j)
            self.driven[j] = word
            if word is not None and word["eoc"]:
                self.delivered.append(word["cell"])
            self.credit_register[j] = self.neighbours[j].credit(edge)

        # ready for the next edge
        for port in self.inputs:
            port.tready = self._next_tready(port, scheduler.hold[port.index])
        self.output_disable_core = self.output_disable
        for port, slot in released:
            port.free.append(slot)
        scheduler.hold = hold
        scheduler.flag = nonempty
        self.edge += 1

    def run(self, edges):
        for _ in range(edges):
            self.step()
        return self

    def idle(self):
        return all(not port.source for port in self.inputs) and self._drained()

    def _drained(self):
        return (all(not port.in_packet and not port.closing and not port.reads and not port.write_buffer
                    and port.grant is None and port.release_offer is None and not any(port.queues)
                    for port in self.inputs)
                and not self.outputs)

    def memory_test_allowed(self):
        """Whether a memory test start would be accepted. OUTPUT_DISABLE does not enter it."""
        return (all(not port.enable for port in self.inputs) and self._drained()
                and all(partner is None for partner in self.scheduler.partner))

    # resets

    def _clear_core(self):
        # the register file keeps PORT_ENABLE and OUTPUT_DISABLE, and a packet that was cut
        # by the reset continues upstream, so its tail arrives as a packet of its own
        scheduler = self.scheduler
        inputs = self.inputs
        self.inputs = [Input(i, self.cells_per_input) for i in range(PORTS)]
        for port, old in zip(self.inputs, inputs):
            port.enable = old.enable
            port.source = old.source
            port.beat = old.beat
        self.scheduler = Scheduler(scheduler.service_limit, scheduler.wait_limit, scheduler.hold_for_urgent)
        self.credit_register = [0] * PORTS
        self.outputs.clear()
        self.driven = [None] * PORTS
        self.output_disable_core = 0

    def lite_reset(self):
        for port in self.inputs:
            port.enable = False
        self.output_disable = 0

    # register file

    def read(self, address):
        """Response and data of an AXI4-Lite read."""
        decoded = decode(address)
        if decoded is None:
            return DECERR, 0
        name, index = decoded
        if self.core_in_reset and name not in LITE_SIDE:
            return SLVERR, 0
        return OKAY, self._register_value(name, index)

    def _register_value(self, name, index):
        if name == "CONFIG":
            return self.cells_per_input | PORTS << 8 | REVISION << 16
        if name == "PORT_ENABLE":
            return sum(int(port.enable) << i for i, port in enumerate(self.inputs))
        if name == "OUTPUT_DISABLE":
            return self.output_disable
        if name == "CREDIT_ERROR":
            return sum(int(flag) << j for j, flag in enumerate(self.scheduler.credit_error))
        if name == "DROP_COUNT":
            return self.inputs[index].drop_count
        if name == "OCCUPANCY":
            queued, free = self.inputs[index].occupancy()
            return queued | free << 16
        if name == "CREDIT":
            return self.scheduler.credit[index]
        # BIST_CONTROL reads 0, and BIST_STATUS keeps its reset value since no test runs here
        return 0

    def write(self, address, data, strobe=0xF):
        """Response of an AXI4-Lite write. Every writable field lies in byte 0."""
        decoded = decode(address)
        if decoded is None:
            return DECERR
        name, _ = decoded
        if self.core_in_reset and name not in LITE_SIDE:
            return SLVERR
        if not strobe & 1:
            return OKAY
        value = data & 0xFF
        if name == "PORT_ENABLE":
            for i, port in enumerate(self.inputs):
                port.enable = bool(value >> i & 1)
        elif name == "OUTPUT_DISABLE":
            self.output_disable = value
        elif name == "CREDIT_ERROR":
            for j in range(PORTS):
                if value >> j & 1:
                    self.scheduler.credit_error[j] = False
        elif name == "BIST_CONTROL" and value & 1:
            if not self.memory_test_allowed():
                return SLVERR
            raise NotImplementedError("the model does not run the memory test")
        return OKAY


# derived figures

def round_half_up(value):
    return math.floor(value + 0.5)


def outline(cell_area_mm2=PLANNED_CELL_AREA_MM2):
    """Core and die as the floorplan stage computes them: whole row pairs high, whole sites wide."""
    area_um2 = (cell_area_mm2 * 1e6 + MACROS * MACRO_AREA_UM2) / UTILIZATION
    height = ROW_PAIR_UM * round_half_up(math.sqrt(area_um2 / ASPECT) / ROW_PAIR_UM)
    die_width = SITE_UM * round_half_up((area_um2 / height + 2 * DIE_MARGIN_X_UM) / SITE_UM)
    return dict(area_mm2=area_um2 / 1e6, width_um=die_width - 2 * DIE_MARGIN_X_UM, height_um=height,
                die_width_um=die_width, die_height_um=height + 2 * DIE_MARGIN_Y_UM)


def track_shift_um():
    """Inward move of a macro column that puts its pin centres on the Metal2 tracks."""
    centre = MACRO_BACK_GAP_UM / 2 + MACRO_HEIGHT_UM - MACRO_PIN_DEPTH_UM
    return round((SITE_UM - centre % SITE_UM) % SITE_UM, 3)


def slots(cell_area_mm2=PLANNED_CELL_AREA_MM2):
    shape = outline(cell_area_mm2)
    pitch = SITE_UM * math.floor((shape["width_um"] - WEST_REGION_MIN_UM) / PORTS / SITE_UM)
    west = shape["width_um"] - PORTS * pitch
    column = pitch - 2 * MACRO_HEIGHT_UM - MACRO_BACK_GAP_UM - 2 * track_shift_um()
    band = shape["height_um"] - MACRO_WIDTH_UM
    return dict(pitch_um=pitch, west_region_um=west, logic_column_um=column, south_band_um=band)


def tap_positions(width_um):
    return [(k + 0.5) * width_um / SUPPLY_TAPS for k in range(SUPPLY_TAPS)]


def tap_currents_ma(power_w, volts=1.08, width_um=None):
    """Current of each VDD tap when the rail current spreads evenly along the block."""
    width = width_um or outline()["die_width_um"]
    positions = tap_positions(width)[0::2]
    bounds = [0.0] + [(a + b) / 2 for a, b in zip(positions, positions[1:])] + [width]
    total = 1000.0 * power_w / volts
    return [total * (bounds[k + 1] - bounds[k]) / width for k in range(len(positions))]


def read_slack_ns(clock_lead_ns=0.0):
    clock_to_output = 5.30 * 1.05
    bank_select = 0.16
    setup = 0.15
    uncertainty = 0.20
    return CLK_PERIOD_NS - uncertainty - clock_to_output - bank_select - setup + clock_lead_ns


def uncontended_latency_edges():
    return BEAT_TO_FLAG + 1 + GRANT_TO_OUTPUT


def drain_bound(cells):
    """Cycles within which a queue served once per 8 cycles, starting at a grant with the given
    cells, releases its output when at most 2 + t/9 cells start in any t cycles."""
    return TOKEN_COST * CELL_CYCLES * (cells + TOKEN_DEPTH // TOKEN_COST)


def service_bound(cells_per_input=CELLS_PER_INPUT, period=CELL_CYCLES, service_limit=SERVICE_LIMIT):
    """Cycles from a match to its release while another input waits for the output."""
    return period * (service_limit + cells_per_input - 1)


def starvation_bound(cells_per_input=CELLS_PER_INPUT, service_limit=SERVICE_LIMIT, wait_limit=WAIT_LIMIT):
    """Worst cycles from a cell's last beat to its first word with every output at full rate."""
    c = cells_per_input
    earlier = PORTS - 2
    output_wait = (PORTS - 1) * service_bound(c, CELL_CYCLES, service_limit)
    # an urgent queue of the partner raises the hold, so a pair of its input ends within the service bound
    pairs = (1 + earlier) * min(drain_bound(c), service_bound(c, CELL_CYCLES, service_limit))
    waits = (2 * earlier + 1) * output_wait
    own_queue = CELL_CYCLES * (c - 1)
    return BEAT_TO_FLAG + wait_limit + pairs + waits + own_queue + GRANT_TO_OUTPUT


def slow_output_bound(period, cells_per_input=CELLS_PER_INPUT, service_limit=SERVICE_LIMIT):
    """Worst wait of a cell for an output drained once per period cycles, when its input serves no other output."""
    c = cells_per_input
    output_wait = (PORTS - 1) * service_bound(c, period, service_limit)
    return BEAT_TO_FLAG + output_wait + period * (c - 1) + GRANT_TO_OUTPUT


def slow_stream_bound(period, cells_per_input=CELLS_PER_INPUT, service_limit=SERVICE_LIMIT,
                      wait_limit=WAIT_LIMIT):
    """Worst wait of a cell for a full-rate output at an input matched to an output drained once per
    period cycles, when that input has no other queue waiting."""
    c = cells_per_input
    output_wait = (PORTS - 1) * service_bound(c, CELL_CYCLES, service_limit)
    return (BEAT_TO_FLAG + wait_limit + service_bound(c, period, service_limit) + output_wait
            + CELL_CYCLES * (c - 1) + GRANT_TO_OUTPUT)


def reset_lengths(pulse_cycles=RESET_MIN_CYCLES):
    # a pin edge inside the first stage's setup window can cost one sampling edge
    held = pulse_cycles - 1
    lite_edges_in_core_reset = held // 2
    clk_edges_in_lite_reset = 2 * held
    latest_first_edge = 2
    credit_edge = latest_first_edge + SYNCHRONIZER_STAGES
    return dict(core_clk_cycles=pulse_cycles, lite_clk_cycles=pulse_cycles,
                core_held_cycles=held, lite_held_cycles=held,
                lite_edges_in_core_reset=lite_edges_in_core_reset,
                clk_edges_in_lite_reset=clk_edges_in_lite_reset,
                credit_edge_after_release=credit_edge)


def figures(cells_per_input=CELLS_PER_INPUT):
    shape = outline()
    layout = slots()
    return collections.OrderedDict([
        ("outline_area_mm2", round(shape["area_mm2"], 3)),
        ("outline_width_um", round(shape["width_um"], 2)),
        ("outline_height_um", round(shape["height_um"], 2)),
        ("die_width_um", round(shape["die_width_um"], 2)),
        ("die_height_um", round(shape["die_height_um"], 2)),
        ("west_region_um", round(layout["west_region_um"], 2)),
        ("slot_pitch_um", round(layout["pitch_um"], 2)),
        ("logic_column_um", round(layout["logic_column_um"], 2)),
        ("south_band_um", round(layout["south_band_um"], 2)),
        ("tap_pitch_um", round(shape["die_width_um"] / SUPPLY_TAPS, 1)),
        ("busiest_tap_ma_at_1.25x", round(max(tap_currents_ma(1.25 * WORKLOAD_POWER_W)), 1)),
        ("read_slack_ns", round(read_slack_ns(), 2)),
        ("read_slack_with_lead_ns", round(read_slack_ns(0.8), 2)),
        ("uncontended_latency_cycles", uncontended_latency_edges()),
        ("drain_bound_cycles", drain_bound(cells_per_input)),
        ("service_bound_cycles", service_bound(cells_per_input)),
        ("starvation_bound_cycles", starvation_bound(cells_per_input)),
        ("slow_output_bound_cycles_t16", slow_output_bound(16, cells_per_input)),
        ("slow_stream_bound_cycles_t16", slow_stream_bound(16, cells_per_input)),
        ("core_reset_min_clk_cycles", reset_lengths()["core_clk_cycles"]),
        ("lite_reset_min_lite_cycles", reset_lengths()["lite_clk_cycles"]),
    ])


# scenarios

def random_payload(generator, length):
    return bytes(generator.getrandbits(8) for _ in range(length))


def run_workload(edges=3000, warmup=600, seed=1, stagger=False, cells_per_input=CELLS_PER_INPUT):
    generator = random.Random(seed)
    neighbours = [Neighbour(buffers=4, period=CELL_CYCLES, delay=1) for _ in range(PORTS)]
    switch = Switch(cells_per_input, neighbours=neighbours)
    packets = edges // BEATS_PER_CELL + 2
    for i in range(PORTS):
        start = generator.randrange(BEATS_PER_CELL) if stagger else 0
        for r in range(packets):
            payload = random_payload(generator, CELL_PAYLOAD_BYTES)
            switch.add(i, Packet((i + r) % PORTS, packet_beats(payload), earliest=start))
    switch.run(edges)
    window = [cell for cell in switch.delivered if warmup <= cell.first_word_edge + 7 < edges]
    delivered_bytes = sum(cell.length for cell in window)
    throughput = 100.0 * delivered_bytes / (PORTS * 4 * (edges - warmup))
    latencies = [cell.wait for cell in window]
    return dict(throughput_pct=throughput, cells=len(window), latency_min=min(latencies),
                latency_max=max(latencies), write_buffer_max=max(p.most_pending for p in switch.inputs))


def run_latency(cells_per_input=CELLS_PER_INPUT):
    switch = Switch(cells_per_input)
    generator = random.Random(7)
    spacing = 40
    for length in range(1, CELL_PAYLOAD_BYTES + 1):
        source = length % PORTS
        destination = (3 * length + 1) % PORTS
        switch.add(source, Packet(destination, packet_beats(random_payload(generator, length)),
                                  earliest=length * spacing))
    switch.run((CELL_PAYLOAD_BYTES + 2) * spacing)
    return {cell.length: cell.wait for cell in switch.delivered}


HOTSPOT_CREDIT_EDGE = 800


def run_hotspot(edges=12000, hot=3, credit_edge=HOTSPOT_CREDIT_EDGE, cells_per_input=CELLS_PER_INPUT,
                service_limit=SERVICE_LIMIT, wait_limit=WAIT_LIMIT, seed=3):
    generator = random.Random(seed)
    neighbours = [Neighbour(buffers=4, period=CELL_CYCLES, delay=1) for _ in range(PORTS)]
    neighbours[hot] = Neighbour(buffers=4, period=CELL_CYCLES, delay=1, advertise_at=credit_edge)
    switch = Switch(cells_per_input, service_limit, wait_limit, neighbours)
    for r in range(edges // 10):
        switch.add(0, Packet(hot, packet_beats(random_payload(generator, 64))))
        switch.add(0, Packet(hot, packet_beats(random_payload(generator, 4))))
    for i in range(1, PORTS):
        for start in range(100 * i, edges - 1000, 700):
            switch.add(i, Packet(hot, packet_beats(random_payload(generator, 60)), earliest=start))
    switch.run(edges)
    waiting = [cell.first_word_edge - max(cell.last_beat_edge, credit_edge)
               for cell in switch.delivered if cell.source != 0]
    return dict(worst_wait=max(waiting), cells=len(waiting),
                hot_cells=sum(1 for cell in switch.delivered if cell.source == 0),
                credit_stalls=switch.scheduler.credit_stalls)


def run_slow_egress(edges=14000, hot=3, period=16, cells_per_input=CELLS_PER_INPUT,
                    service_limit=SERVICE_LIMIT, wait_limit=WAIT_LIMIT, seed=5):
    generator = random.Random(seed)
    neighbours = [Neighbour(buffers=8, period=CELL_CYCLES, delay=1) for _ in range(PORTS)]
    neighbours[hot] = Neighbour(buffers=4, period=period, delay=1)
    switch = Switch(cells_per_input, service_limit, wait_limit, neighbours)
    for i in (0, 1):
        for r in range(edges // BEATS_PER_CELL + 1):
            switch.add(i, Packet(hot, packet_beats(random_payload(generator, 60)), earliest=4 * i))
    switch.run(edges)
    served = collections.Counter(cell.source for cell in switch.delivered)
    waits = [cell.wait for cell in switch.delivered]
    return dict(worst_wait=max(waits) if waits else None, served_0=served[0], served_1=served[1],
                most_held=switch.neighbours[hot].most_held)


def run_slow_stream(edges=14000, slow=3, other=5, period=16, ahead=400, cells_per_input=CELLS_PER_INPUT,
                    hold_for_urgent=True, seed=13):
    generator = random.Random(seed)
    neighbours = [Neighbour(buffers=4, period=CELL_CYCLES, delay=1) for _ in range(PORTS)]
    neighbours[slow] = Neighbour(buffers=4, period=period, delay=1)
    switch = Switch(cells_per_input, neighbours=neighbours, hold_for_urgent=hold_for_urgent)
    for r in range(edges // BEATS_PER_CELL + 1):
        if r == ahead:
            switch.add(0, Packet(other, packet_beats(random_payload(generator, 60))))
        switch.add(0, Packet(slow, packet_beats(random_payload(generator, 60))))
    switch.run(edges)
    victim = [cell for cell in switch.delivered if cell.destination == other]
    return dict(victim_wait=victim[0].wait if victim else None,
                served=sum(1 for cell in switch.delivered if cell.destination == slow))


STREAMS_OFFSET = 3


def run_streams(edges=3000, offset=STREAMS_OFFSET, cells_per_input=CELLS_PER_INPUT,
                service_limit=SERVICE_LIMIT, wait_limit=WAIT_LIMIT, seed=9):
    generator = random.Random(seed)
    neighbours = [Neighbour(buffers=CREDIT_MAX, period=1, delay=1) for _ in range(PORTS)]
    switch = Switch(cells_per_input, service_limit, wait_limit, neighbours)
    first = 40
    for k in range(edges // 9):
        switch.add(1, Packet(0, packet_beats(random_payload(generator, 4)), earliest=first + 9 * k))
    switch.add(0, Packet(0, packet_beats(random_payload(generator, 4)), earliest=first + offset))
    for k in range(edges // 9):
        switch.add(0, Packet(1, packet_beats(random_payload(generator, 4)), earliest=first + offset + 1 + 9 * k))
    switch.run(edges)
    victim = [cell for cell in switch.delivered if cell.source == 0 and cell.destination == 0]
    waits = [cell.wait for cell in switch.delivered]
    return dict(victim_wait=victim[0].wait if victim else None, worst_wait=max(waits))


def run_credit_rules():
    scheduler = Scheduler()
    results = {}
    scheduler.credit[0] = CREDIT_MAX
    scheduler.round(1, [1, 0, 0, 0, 0, 0, 0, 0], scheduler.flag)
    results["return_beyond_max"] = (scheduler.credit[0], scheduler.credit_error[0])
    scheduler = Scheduler()
    scheduler.credit[2] = CREDIT_MAX
    scheduler.flag[5][2] = True
    grants, _ = scheduler.round(1, [0, 0, 1, 0, 0, 0, 0, 0], scheduler.flag)
    results["return_with_grant"] = (grants, scheduler.credit[2], scheduler.credit_error[2])
    return results


# command line

def command_figures(arguments):
    for name, value in figures(arguments.cells).items():
        print("%-32s %s" % (name, value))


def command_latency(arguments):
    waits = run_latency(arguments.cells)
    for length in sorted(waits):
        print("length %2d  latency %d" % (length, waits[length]))
    print("uncontended_latency_cycles %d (bound %d)" % (max(waits.values()), LATENCY_BOUND))


def command_workload(arguments):
    result = run_workload(arguments.edges or 3000, cells_per_input=arguments.cells)
    for name, value in result.items():
        print("%-20s %s" % (name, round(value, 2) if isinstance(value, float) else value))


def command_starvation(arguments):
    c = arguments.cells
    print("drain bound at %d cells        %d cycles" % (c, drain_bound(c)))
    print("service limit bound            %d cycles" % service_bound(c))
    print("starvation bound               %d cycles" % starvation_bound(c))
    print("slow output bound, T = 16      %d cycles" % slow_output_bound(16, c))
    print("slow stream bound, T = 16      %d cycles" % slow_stream_bound(16, c))
    hotspot = run_hotspot(cells_per_input=c)
    print("hotspot      worst wait %5d over %d waiting cells" % (hotspot["worst_wait"], hotspot["cells"]))
    slow = run_slow_egress(cells_per_input=c)
    print("slow_egress  worst wait %5d (cells served: input 0 %d, input 1 %d)"
          % (slow["worst_wait"], slow["served_0"], slow["served_1"]))
    streams = run_streams(cells_per_input=c)
    print("streams      worst wait %5d (input 0 to output 0: %d)" % (streams["worst_wait"], streams["victim_wait"]))
    stream = run_slow_stream(cells_per_input=c)
    print("slow_stream  wait %5d of input 0's cell for output 5 (%d cells served on output 3)"
          % (stream["victim_wait"], stream["served"]))


def command_segment(arguments):
    beats = packet_beats(bytes(range(arguments.length)), arguments.null_tail)
    if arguments.keep is not None:
        beats[-1] = beats[-1]._replace(keep=arguments.keep)
    for cell in segment(beats, arguments.source, arguments.destination):
        words = cell_words(cell["length"], cell["last"], cell["source"], cell["destination"], cell["payload"])
        print("cell length %d last %d" % (cell["length"], cell["last"]))
        for w, word in enumerate(words):
            print("  word %d  %016x  par %d" % (w, word, parity(word)))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", type=int, default=CELLS_PER_INPUT, help="CELLS_PER_INPUT (40 to 64)")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("figures", help="derived sizes, margins, latency, bounds and reset lengths")
    commands.add_parser("latency", help="uncontended latency of single-cell packets of 1 to 60 bytes")
    workload = commands.add_parser("workload", help="throughput of the peak workload")
    workload.add_argument("--edges", type=int, default=0)
    commands.add_parser("starvation", help="starvation bounds and the hotspot, slow_egress, streams and slow_stream cases")
    segment_parser = commands.add_parser("segment", help="cells and words of one packet")
    segment_parser.add_argument("length", type=int)
    segment_parser.add_argument("--keep", type=lambda text: int(text, 0), default=None,
                                help="TKEEP of the final beat")
    segment_parser.add_argument("--null-tail", action="store_true", help="close the packet with a null TLAST beat")
    segment_parser.add_argument("--source", type=int, default=0)
    segment_parser.add_argument("--destination", type=int, default=0)
    arguments = parser.parse_args(argv)
    handlers = dict(figures=command_figures, latency=command_latency, workload=command_workload,
                    starvation=command_starvation, segment=command_segment)
    handlers[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
