#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cycle_model.py : cycle model of the tile's block pipeline
# -----------------------------------------------------------------------------
"""Cycle model of the tile from the first coefficient beat accepted to the
last pixel delivered, with coef_valid never idle and pix_ready high.

Units modelled, one step per core cycle:

- Coefficient input: one beat per cycle. A varblock header is captured only
  when a pixel half is free (both halves for DCT64X64). A coefficient beat
  needs one of CREDITS credits, returned when the input writer has written
  the word that holds the pair. Pairs reach the input writer FRONT_LATENCY
  cycles after acceptance.
- Input writer: one word write per cycle at the lowest bank priority. A
  channel takes a transpose half when its first pair reaches the writer, and
  waits there while no half is free. Rows of DCT4X4, DCT4X8 and DCT8X4 that
  hold DC inputs count as complete only when the whole channel is written.
- Block scheduler: up to two channels in flight, each a sequence of phases
  of task groups of LANES transforms. The next group is picked when the
  current one starts to compute, older channel first. A later phase waits
  until every group of the previous phase has stored its results.
- Lanes: LANES lanes in lock step. Loads go through bank arbitration and
  arrive SRAM_READ_LATENCY cycles after the access; then the pre-additions
  run one per cycle. The copy into the working store takes COPY_CYCLES
  cycles after the previous group's last issue. Butterflies issue in the
  fixed-point schedule order, one per cycle, each held until its operands are
  readable 4 cycles after the issue that writes them. Last-level results
  are written 3 cycles after issue.
- Transpose store: four banks, one access each per cycle, served in the
  order lane stores, lane loads, converter B reads, input writer.
- Converter: strip by strip, one B read per row of four pixels, at
  min(1, LANES/4) pixels per cycle, CONVERTER_LATENCY cycles to pix_data. It
  starts a strip when the final column groups of Y, X and B covering it have
  stored their results. The last B read frees the B half and the pixel half.

Simplifications:

- Pre-additions start only when all loads of the group have arrived.
- The input writer writes a word for every two pairs as they arrive, also
  for the remapped rows of DCT4X4, DCT4X8 and DCT8X4.
- A word holds four columns. When a column group covers only part of a
  word (LANES not a multiple of 4), the output collector is assumed to keep
  the part and write the word once, when its last column is produced. The
  same merging is assumed for pixel words.
- Pixel store accesses never conflict (the converter reads a block whose Y
  and X are complete), so the pixel store is not arbitrated.
- Lane stores that find their bank busy wait in the collector in order and
  keep their priority. The collector depth is not modelled, so the lanes
  are never held back by it.
- The copy into the working store costs COPY_CYCLES per group on top of
  the issue cycles T(N).
- FRONT_LATENCY and CONVERTER_LATENCY are estimates, not measured on RTL.
- The front end has a fixed latency and never stalls internally, and every
  beat of a varblock is a coefficient or header beat (no errors).
- The luma store and the weight store add no cycles.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import yatton_model as model  # noqa: E402

CREDITS = 20
FRONT_LATENCY = 8
SRAM_READ_LATENCY = 3
COPY_CYCLES = 1
BUTTERFLY_LATENCY = 4
CONVERTER_LATENCY = 8
DEADLOCK_CYCLES = 20000

# -----------------------------------------------------------------------------
# Transform timing
# -----------------------------------------------------------------------------

_TIMINGS = {}


def transform_timing(kind, length, nseg):
    """(issue times, last-level writes, pre-additions) of one transform.
    kind is "dct" or "haar"; for "haar" length is the region size S. Each
    last-level write is (time, output positions) relative to the first
    issue."""
    key = (kind, length, nseg)
    if key in _TIMINGS:
        return _TIMINGS[key]

    if kind == "haar":
        issues = list(range(length // 2))
        writes = [(x + BUTTERFLY_LATENCY - 1, (2 * x, 2 * x + 1)) for x in issues]
        _TIMINGS[key] = (issues, writes, 0)
        return _TIMINGS[key]

    schedule = model.lane_schedule(length, nseg)
    output_of = {physical: n for n, physical in enumerate(schedule.output)}
    readable = [0] * length
    issues = []
    writes = []
    time = -1
    for index, level in enumerate(schedule.levels):
        last = index == len(schedule.levels) - 1
        for g_index, h_index, _ in level:
            time = max(time + 1, readable[g_index], readable[h_index])
            issues.append(time)
            if last:
                writes.append((time + BUTTERFLY_LATENCY - 1,
                               (output_of[g_index], output_of[h_index])))
            else:
                readable[g_index] = readable[h_index] = time + BUTTERFLY_LATENCY
    _TIMINGS[key] = (issues, writes, len(schedule.preadds))
    return _TIMINGS[key]


def transform_cycles(length):
    """Issue cycles of one transform, pending cycles included."""
    issues, _, _ = transform_timing("dct", length, length)
    return issues[-1] + 1


# -----------------------------------------------------------------------------
# Blocks, channels and phases
# -----------------------------------------------------------------------------

class Phase:
    def __init__(self, kind, direction, length, nseg, count, final):
        self.kind = kind              # "dct" or "haar"
        self.direction = direction    # "row" or "column"
        self.length = length          # transform length (region size for haar)
        self.nseg = nseg
        self.count = count            # rows or columns transformed
        self.final = final


def block_phases(code):
    rows, cols = model.block_size(code)
    if code == model.DCT2X2:
        phases = []
        for size in (2, 4, 8):
            phases.append(Phase("haar", "row", size, size, size, False))
            phases.append(Phase("haar", "column", size, size, size, size == 8))
        return phases
    return [Phase("dct", "row", cols, model.row_segment(code), rows, False),
            Phase("dct", "column", rows, model.column_segment(code), cols, True)]


def dc_rows(code):
    if code in (model.DCT4X4, model.DCT4X8):
        return {0, 4}
    if code == model.DCT8X4:
        return {0}
    return set()


class Block:
    def __init__(self, index, code):
        self.index = index
        self.code = code
        self.rows, self.cols = model.block_size(code)
        self.big = self.rows * self.cols > 2048
        self.pixel_halves = []
        self.channels = []
        self.strips = self.cols // 4
        self.strip_ready = [0] * self.strips     # final column groups stored, of 3
        self.last_pixel = None


class Channel:
    def __init__(self, block, index, order):
        self.block = block
        self.index = index                        # 0 Y, 1 X, 2 B in arrival order
        self.order = order                        # age among all channels
        self.halves = None
        self.phases = block_phases(block.code)
        self.phase = 0
        self.next_group = 0
        self.groups_stored = [0] * len(self.phases)
        rows, cols = block.rows, block.cols
        self.words_per_row = cols // 4
        self.row_words = [0] * rows
        self.rows_complete = [False] * rows
        self.words_written = 0
        self.dc_rows = dc_rows(block.code)
        self.pending_words = {}                  # collector merging, per phase
        self.done = False

    def macro(self, row):
        if len(self.halves) == 2:
            return row % 4
        return 2 * self.halves[0] + row % 2

    def groups_in(self, phase_index, lanes):
        phase = self.phases[phase_index]
        return (phase.count + lanes - 1) // lanes


class Group:
    def __init__(self, channel, phase_index, index, lanes):
        self.channel = channel
        self.phase_index = phase_index
        self.phase = channel.phases[phase_index]
        self.index = index
        first = index * lanes
        self.members = list(range(first, min(first + lanes, self.phase.count)))
        self.loads = []
        self.preadd_done = None
        self.loads_arrived = None
        self.stores_left = 0
        self.last_write = None
        self.stored = False


# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------

class Result:
    def __init__(self, lanes, cycles, pixels, deadlock, blocks):
        self.lanes = lanes
        self.cycles = cycles
        self.pixels = pixels
        self.deadlock = deadlock
        self.blocks = blocks
        self.cycles_per_pixel = cycles / pixels if pixels else float("inf")


class Simulator:
    def __init__(self, codes, lanes):
        self.lanes = lanes
        self.pixel_rate = min(1.0, lanes / 4.0)
        self.blocks = [Block(i, code) for i, code in enumerate(codes)]

        # input stream: (block, channel index or None for the header)
        self.stream = []
        for block in self.blocks:
            self.stream.append((block, None, None))
            pairs = block.rows * block.cols // 2
            for channel in range(3):
                for pair in range(pairs):
                    self.stream.append((block, channel, pair))
        self.position = 0
        self.credits = CREDITS
        self.front = []                # (arrival cycle, block, channel, pair)
        self.writer_channel = None
        self.writer_row_pairs = 0
        self.writer_words = []         # complete words waiting: (channel, row, pairs)
        self.free_pixel_halves = [0, 1]
        self.free_halves = [0, 1]
        self.channels = []             # in flight, by age
        self.channel_count = 0
        self.current = None
        self.selected = None
        self.store_queue = []          # [ready cycle, macro, group]
        self.draining = []             # groups started over, stores still queued
        self.converter_block = 0
        self.converter_strip = 0
        self.converter_row = 0
        self.converter_next = 0
        self.first_beat = None
        self.last_pixel = None
        self.pixels = sum(block.rows * block.cols for block in self.blocks)

    # input ----------------------------------------------------------------

    def accept_beat(self, cycle):
        if self.position >= len(self.stream):
            return False
        block, channel, pair = self.stream[self.position]
        if channel is None:
            needed = 2 if block.big else 1
            if len(self.free_pixel_halves) < needed:
                return False
            block.pixel_halves = self.free_pixel_halves[:needed]
            del self.free_pixel_halves[:needed]
        else:
            if self.credits == 0:
                return False
            self.credits -= 1
            self.front.append((cycle + FRONT_LATENCY, block, channel, pair))
        if self.first_beat is None:
            self.first_beat = cycle
        self.position += 1
        return True

    def writer_receive(self, cycle):
        """Moves pairs that have left the front end into words."""
        while self.front and self.front[0][0] <= cycle:
            _, block, channel_index, pair = self.front[0]
            channel = self.writer_channel
            if channel is None or channel.block is not block or channel.index != channel_index:
                channel = self.open_channel(block, channel_index)
                if channel is None:
                    return
                self.writer_channel = channel
            self.front.pop(0)
            row = 2 * pair // block.cols
            self.writer_row_pairs += 1
            if self.writer_row_pairs == 2:
                self.writer_words.append((channel, self.stored_row(block.code, row), 2))
                self.writer_row_pairs = 0

    @staticmethod
    def stored_row(code, row):
        if code in (model.DCT4X4, model.DCT4X8):
            return 4 * (row % 2) + row // 2
        return row

    def open_channel(self, block, index):
        needed = 2 if block.big else 1
        if len(self.free_halves) < needed:
            return None
        channel = Channel(block, index, self.channel_count)
        self.channel_count += 1
        channel.halves = self.free_halves[:needed]
        del self.free_halves[:needed]
        block.channels.append(channel)
        self.channels.append(channel)
        return channel

    def word_written(self, channel, row, pairs):
        self.credits += pairs
        channel.row_words[row] += 1
        channel.words_written += 1
        total = channel.block.rows * channel.words_per_row
        if channel.row_words[row] == channel.words_per_row and row not in channel.dc_rows:
            channel.rows_complete[row] = True
        if channel.words_written == total:
            for dc_row in channel.dc_rows:
                channel.rows_complete[dc_row] = True

    # scheduler ------------------------------------------------------------

    def group_ready(self, channel):
        if channel.done or channel.phase >= len(channel.phases):
            return None
        if channel.next_group >= channel.groups_in(channel.phase, self.lanes):
            return None
        if channel.phase > 0:
            previous = channel.phase - 1
            if channel.groups_stored[previous] < channel.groups_in(previous, self.lanes):
                return None
        group = Group(channel, channel.phase, channel.next_group, self.lanes)
        if channel.phase == 0:
            if not all(channel.rows_complete[row] for row in group.members):
                return None
        return group

    def select(self, cycle):
        for channel in self.channels:
            group = self.group_ready(channel)
            if group is None:
                continue
            channel.next_group += 1
            if channel.next_group == channel.groups_in(channel.phase, self.lanes):
                channel.phase += 1
                channel.next_group = 0
            group.loads = self.group_loads(group)
            if not group.loads:
                group.loads_arrived = cycle
            self.selected = group
            return

    def group_loads(self, group):
        channel = group.channel
        phase = group.phase
        if phase.direction == "row":
            words = (min(phase.length, channel.block.cols) + 3) // 4
            return [channel.macro(row) for row in group.members for _ in range(words)]
        strips = sorted({column // 4 for column in group.members})
        rows = phase.length if phase.kind == "haar" else channel.block.rows
        return [channel.macro(row) for row in range(rows) for _ in strips]

    # lanes ----------------------------------------------------------------

    def start_group(self, group, cycle):
        """Copies the group into the working store at cycle and schedules
        its butterflies and stores."""
        phase = group.phase
        start = cycle + COPY_CYCLES
        issues, writes, _ = transform_timing(phase.kind, phase.length, phase.nseg)
        group.last_issue = start + issues[-1]
        channel = group.channel
        stores = []

        if phase.direction == "row":
            for row in group.members:
                outputs = {}
                for time, positions in writes:
                    for position in positions:
                        outputs.setdefault(position // 4, []).append(start + time)
                for word, times in sorted(outputs.items()):
                    stores.append((max(times), channel.macro(row)))
        else:
            final_pixels = phase.final and channel.index != 2
            strips = {}
            for column in group.members:
                strips.setdefault(column // 4, []).append(column)
            for time, positions in writes:
                for row in positions:
                    for strip, columns in strips.items():
                        key = (group.phase_index, row, strip)
                        done = channel.pending_words.get(key, 0) + len(columns)
                        channel.pending_words[key] = done
                        if done == min(4, self.strip_width(channel, phase, strip)):
                            if not final_pixels:
                                stores.append((start + time, channel.macro(row)))
            group.last_write = start + max(time for time, _ in writes)

        group.stores_left = len(stores)
        for ready, macro in stores:
            self.store_queue.append([ready, macro, group])
        if group.last_write is None:
            group.last_write = start + max(time for time, _ in writes)
        self.current = group

    def strip_width(self, channel, phase, strip):
        width = phase.length if phase.kind == "haar" else channel.block.cols
        return max(0, min(4, width - 4 * strip))

    def group_stored(self, group, cycle):
        group.stored = True
        channel = group.channel
        channel.groups_stored[group.phase_index] += 1
        phase = group.phase
        if phase.final:
            block = channel.block
            strips = {column // 4 for column in group.members}
            for strip in strips:
                columns = [c for c in range(4 * strip, 4 * strip + 4)]
                if all(self.column_final_stored(channel, c) for c in columns):
                    block.strip_ready[strip] += 1
            if channel.groups_stored[group.phase_index] == channel.groups_in(group.phase_index, self.lanes):
                channel.done = True
                if channel.index != 2:
                    self.release_halves(channel)

    def column_final_stored(self, channel, column):
        group_index = column // self.lanes
        stored = channel.groups_stored[len(channel.phases) - 1]
        # groups of the final phase store in order
        return group_index < stored

    def release_halves(self, channel):
        self.free_halves += channel.halves
        self.free_halves.sort()
        if channel in self.channels:
            self.channels.remove(channel)

    # converter ------------------------------------------------------------

    def converter_request(self, cycle):
        """Macro of the B read the converter wants this cycle, or None."""
        if self.converter_block >= len(self.blocks) or cycle < self.converter_next:
            return None
        block = self.blocks[self.converter_block]
        if self.converter_strip >= block.strips:
            return None
        if block.strip_ready[self.converter_strip] < 3:
            return None
        b_channel = block.channels[2]
        return b_channel.macro(self.converter_row)

    def converter_granted(self, cycle):
        block = self.blocks[self.converter_block]
        row_cycles = 4.0 / self.pixel_rate
        # keep the fractional rate while the converter runs without a gap
        base = self.converter_next if cycle - self.converter_next < 1 else cycle
        self.converter_next = base + row_cycles
        last_pixel = cycle + CONVERTER_LATENCY + int(-(-row_cycles // 1)) - 1
        self.converter_row += 1
        if self.converter_row == block.rows:
            self.converter_row = 0
            self.converter_strip += 1
            if self.converter_strip == block.strips:
                block.last_pixel = last_pixel
                self.last_pixel = last_pixel
                b_channel = block.channels[2]
                self.release_halves(b_channel)
                self.free_pixel_halves += block.pixel_halves
                self.free_pixel_halves.sort()
                self.converter_block += 1
                self.converter_strip = 0

    # main loop ------------------------------------------------------------

    def run(self):
        cycle = 0
        idle_since = 0
        while self.converter_block < len(self.blocks):
            progress = False
            busy = [False] * 4

            # lane stores
            for entry in self.store_queue:
                ready, macro, group = entry
                if ready <= cycle and not busy[macro]:
                    busy[macro] = True
                    entry[0] = None
                    group.stores_left -= 1
                    group.last_write = max(group.last_write, cycle)
                    progress = True
            self.store_queue = [entry for entry in self.store_queue if entry[0] is not None]

            # lane loads
            group = self.selected
            if group is not None and group.loads:
                remaining = []
                for macro in group.loads:
                    if not busy[macro]:
                        busy[macro] = True
                        progress = True
                    else:
                        remaining.append(macro)
                group.loads = remaining
                if not remaining:
                    group.loads_arrived = cycle + SRAM_READ_LATENCY
                    _, _, preadds = transform_timing(group.phase.kind, group.phase.length,
                                                     group.phase.nseg)
                    group.preadd_done = group.loads_arrived + preadds

            # converter B read
            macro = self.converter_request(cycle)
            if macro is not None and not busy[macro]:
                busy[macro] = True
                self.converter_granted(cycle)
                progress = True

            # input writer
            if self.writer_words:
                channel, row, pairs = self.writer_words[0]
                macro = channel.macro(row)
                if not busy[macro]:
                    busy[macro] = True
                    self.writer_words.pop(0)
                    self.word_written(channel, row, pairs)
                    progress = True

            # group completion
            current = self.current
            if current is not None and not current.stored and current.stores_left == 0 \
                    and cycle > current.last_write:
                self.group_stored(current, cycle)
                progress = True

            # copy the selected group into the working store
            group = self.selected
            if group is not None and not group.loads and group.preadd_done is not None \
                    and cycle >= group.preadd_done \
                    and (self.current is None or cycle > self.current.last_issue):
                previous = self.current
                if previous is not None and not previous.stored:
                    self.pending_store(previous)
                self.start_group(group, cycle)
                self.selected = None
                self.select(cycle)
                progress = True
            elif self.selected is None:
                self.select(cycle)

            self.finish_pending(cycle)

            # front end
            self.writer_receive(cycle)
            if self.accept_beat(cycle):
                progress = True

            if progress:
                idle_since = cycle
            elif cycle - idle_since > DEADLOCK_CYCLES:
                return Result(self.lanes, cycle, self.pixels, True, self.blocks)
            cycle += 1

        cycles = self.last_pixel - self.first_beat + 1
        return Result(self.lanes, cycles, self.pixels, False, self.blocks)

    def pending_store(self, group):
        self.draining.append(group)

    def finish_pending(self, cycle):
        for group in list(self.draining):
            if group.stores_left == 0 and cycle > group.last_write:
                self.group_stored(group, cycle)
                self.draining.remove(group)


def simulate(codes, lanes):
    return Simulator(list(codes), lanes).run()


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def long_run(code, minimum_pixels=8192, minimum_blocks=8):
    rows, cols = model.block_size(code)
    count = max(minimum_blocks, -(-minimum_pixels // (rows * cols)))
    return [code] * count


def mix_run():
    import gen_cases
    import numpy
    codes = gen_cases.workload_blocks()
    numpy.random.default_rng(101).shuffle(codes)
    return [int(code) for code in codes]


def main(argv=None):
    parser = argparse.ArgumentParser(description="cycle model")
    parser.add_argument("--out", default="build/model/cycles.txt")
    parser.add_argument("--lanes", type=int, action="append")
    args = parser.parse_args(argv)
    lanes_values = args.lanes or list(range(2, 9))

    runs = [(model.strategy_name(code), long_run(code)) for code in sorted(model.STRATEGIES)]
    runs.append(("mix", mix_run()))

    header = "%-10s" % "strategy" + "".join("  LANES=%-3d" % lanes for lanes in lanes_values)
    lines = ["Cycles per pixel, first beat accepted to last pixel delivered", "", header]
    deadlocks = 0
    for name, codes in runs:
        cells = []
        for lanes in lanes_values:
            result = simulate(codes, lanes)
            if result.deadlock:
                deadlocks += 1
                cells.append("  %-9s" % "DEADLOCK")
            else:
                cells.append("  %9.3f" % result.cycles_per_pixel)
        line = "%-10s" % name + "".join(cells)
        lines.append(line)
        print(line, flush=True)
    pixels = sum(model.block_size(code)[0] * model.block_size(code)[1] for code in runs[-1][1])
    lines += ["", "mix: %d blocks, %d pixels; long runs: at least 8 blocks and 8192 pixels"
              % (len(runs[-1][1]), pixels)]
    lines.append("deadlocks: %d" % deadlocks)
    text = "\n".join(lines) + "\n"

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print("deadlocks: %d" % deadlocks)
    print("wrote %s" % out)
    return 1 if deadlocks else 0


if __name__ == "__main__":
    sys.exit(main())
