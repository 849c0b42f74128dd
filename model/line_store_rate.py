#!/usr/bin/env python3
# Line store rate model

import argparse
import collections
import sys

PAGE_WORDS = 64
PAGES = 160
MACRO_PAGES = 32
FRESH_ROWS = 5
WINDOW_WORDS = 8
SLOT_CYCLES = 60
SLICES = 20
SLICE_FIRST = 24
PARAM_WORDS = 14
SKID_DEPTH = 4
STAGE_DEPTH = 52
RELEASE_STAGE_DEPTH = 48
SPARE_PAGES = 2
READ_LATENCY = 6
OUTPUT_DEPTH = 16
OUTPUT_STALL = 8
QUAD_SET = 22
QUAD_LATENCY = 5
QUAD_SLOTS = 4
TILES = 8
SINK_PERIOD = 71
SINK_READY = 7
STALL_PERIOD = 997
STALL_CYCLES = 250

WIDTHS = (5104, 5105, 5120, 5632, 6144)
SOURCES = ("paced", "burst", "stalls", "backpressure")


class Frame:
    def __init__(self, width, height, row_pad=True):
        self.width = width
        self.height = height
        self.words = -(-width // 3)
        self.pages = -(-self.words // PAGE_WORDS)
        self.passes = height // 2
        self.batches = width // 16
        self.spares = SPARE_PAGES if FRESH_ROWS * self.pages + SPARE_PAGES <= PAGES else 0

        # A row without spares starts this far into its first page, so that it ends on a page boundary
        self.pad = PAGE_WORDS * self.pages - self.words if row_pad and self.spares == 0 else 0
        self.batch_ending = {self.batch_last_word(batch): batch for batch in range(self.batches)}

    def batch_last_word(self, batch):
        return min((16 * batch + 17) // 3, self.words - 1)

    def pass_rows(self, index):
        if index == 0:
            return [2, 3, 0, 1, 2, 3]
        rows = [2 * index - 2 + u for u in range(6)]
        if index == self.passes - 1:
            rows[4], rows[5] = rows[0], rows[1]
        return rows

    def freeing_pass(self, row):
        # Rows 2k+3 and 2k+4 take the pages that pass k frees
        return (row - 3) // 2

    def page(self, word):
        return (word + self.pad) // PAGE_WORDS

    def sequence_index(self, row, page):
        first = (row % 2 == 1)
        return (0 if first else self.pages) + page

    def is_spare(self, row, page):
        return row >= FRESH_ROWS and self.sequence_index(row, page) < self.spares

    def old_word(self, row, word):
        # A slot below the pad held no word of the old row, so the result is then negative
        slot = word + self.pad
        index = self.sequence_index(row, slot // PAGE_WORDS) - self.spares
        return (index // 2) * PAGE_WORDS + slot % PAGE_WORDS - self.pad


class Model:
    def __init__(self, frame, source, stage_depth, split=False):
        self.frame = frame
        self.split = split
        self.queues = [collections.deque(), collections.deque()]
        self.queue_peak = [0, 0]
        self.written_at = {}
        self.arrival = 0
        self.source = source
        self.stage_depth = stage_depth
        self.cycle = 0

        # pages of each row, and the fresh page counter
        self.table = {}
        self.fresh = 0

        # input side
        self.beats_per_row = frame.width // 4
        self.beats_total = self.beats_per_row * frame.height
        self.beats_offered = 0
        self.offer_cycle = -1000
        self.holding = False
        self.held = 0
        self.port = None
        self.ready = True
        self.skid = collections.deque()
        self.pixels = 0
        self.unpack_row = 0
        self.unpack_word = 0
        self.row_pixels = 0
        self.word_register = None
        self.stage = collections.deque()
        self.stage_peak = 0

        # write side
        self.written_row = 0
        self.written_word = 0
        self.head_page = None
        self.write_free_registered = False

        # window
        self.fetch_pass = 0
        self.fetch_word = 0
        self.fetch_row = 0
        self.fetch_state = "settle"
        self.settle = 2
        self.fetch_done = False
        self.fetched_words = 0
        self.landed = {}
        self.row_compare = None

        # sequencer and release
        self.seq_state = "wait"
        self.seq_count = 0
        self.slot_cycle = 0
        self.slot_batch = 0
        self.slot_pass = 0
        self.count_pass = 0
        self.count_batch = 0
        self.count_slice = 0
        self.count_base = 0
        self.release = 0
        self.pass_start = {}
        self.slot_index = 0
        self.hold = False

        # tiles, quad FIFO and sink
        self.quads = frame.width // 2 * frame.passes
        self.quad_pushes = collections.deque()
        self.quads_taken = 0
        self.fifo = 0
        self.output_valid = False
        self.output_stall = False
        self.starved = 0
        self.row_taken = {}
        self.row_starved = {}

        # quad row counts
        self.pass_end = {}
        self.newest_waits = collections.Counter()
        self.landing_holds = collections.Counter()

        # macro load over each slot
        self.slot_load = [0] * (PAGES // MACRO_PAGES)
        self.worst_load = 0
        self.worst_reads = 0
        self.slot_reads = [0] * (PAGES // MACRO_PAGES)
        self.slot_writes = [0] * (PAGES // MACRO_PAGES)

    # pages

    def page_of(self, row, word):
        return self.table[(row, self.frame.page(word))]

    def allocate(self, row, page):
        frame = self.frame
        index = frame.sequence_index(row, page)
        pair = row - 5 if row % 2 == 1 else row - 6
        if row < FRESH_ROWS or (frame.is_spare(row, page) and frame.freeing_pass(row) == 1):
            number = self.fresh
            self.fresh += 1
        elif frame.is_spare(row, page):
            # The two spares are the last pages of the pair that the quad row before freed
            number = self.table[(pair - 2 + index % 2, frame.pages - 1)]
        else:
            index -= frame.spares
            number = self.table[(pair + index % 2, index // 2)]
        self.table[(row, page)] = number
        return number

    # input

    def source_offers(self):
        if self.beats_offered >= self.beats_total:
            return False
        if self.source in ("paced", "backpressure"):
            return self.cycle >= self.offer_cycle + 8
        return True

    def step_input(self):
        # port register and skid buffer, with the ready registered
        if self.port is not None:
            self.skid.append(self.port)
            self.port = None
        if self.holding and not self.ready:
            self.held += 1
        if self.holding and self.ready:
            self.port = self.beats_offered
            self.beats_offered += 1
            self.holding = False

            # Restart the 8-cycle gap from a held beat's transfer, so that the hold delays every later beat
            if self.source == "backpressure":
                self.offer_cycle = max(self.offer_cycle, self.cycle - 1)
        if not self.holding and self.source_offers():
            self.holding = True
            self.offer_cycle = self.cycle

    def step_unpacker(self):
        frame = self.frame
        if self.word_register is not None:
            if self.split:
                row, word = self.word_register
                self.queues[self.queue_of(row, word)].append((self.arrival, row, word))
                self.arrival += 1
            else:
                self.stage.append(self.word_register)
            self.word_register = None
        word_ready = self.stage_fill() + 1 <= self.stage_depth - 1
        if not word_ready or self.unpack_row >= frame.height:
            return
        remaining = frame.width - self.row_pixels
        if self.pixels >= 3 or (self.pixels > 0 and remaining == 0):
            emit = True
        elif self.skid:
            self.skid.popleft()
            self.pixels += 4
            self.row_pixels += 4
            emit = True
        else:
            emit = False
        if emit:
            self.pixels -= min(3, self.pixels)
            self.word_register = (self.unpack_row, self.unpack_word)
            self.unpack_word += 1
            if self.unpack_word == frame.words:
                self.unpack_row += 1
                self.unpack_word = 0
                self.row_pixels = 0
                self.pixels = 0

    def stage_fill(self):
        return len(self.queues[0]) + len(self.queues[1]) if self.split else len(self.stage)

    def queue_of(self, row, word):
        page = self.frame.page(word)
        if row < FRESH_ROWS:
            return page % 2
        return self.frame.sequence_index(row, page) % 2

    # write side

    def step_write_split(self, read_macro):
        heads = sorted(queue[0] for queue in self.queues if queue)
        for _, row, word in heads:
            if (row, self.frame.page(word)) not in self.table:
                self.allocate(row, self.frame.page(word))
            if not self.target_free(row, word):
                continue
            macro = self.page_of(row, word) // MACRO_PAGES
            if macro == read_macro:
                continue
            self.queues[self.queue_of(row, word)].popleft()
            self.slot_writes[macro] += 1
            self.written_at[(row, word)] = self.cycle
            return

    def target_free(self, row, word):
        frame = self.frame
        if row < FRESH_ROWS:
            return True
        if frame.is_spare(row, frame.page(word)):
            return frame.freeing_pass(row) == 1 or self.fetch_pass >= frame.freeing_pass(row)
        old = frame.old_word(row, word)
        if old < 0 or old >= frame.words:
            return True
        freeing = frame.freeing_pass(row)
        if self.fetch_pass > freeing:
            return True
        return self.fetch_pass == freeing and self.fetch_word > old

    def step_write(self, read_macro):
        if not self.stage:
            self.write_free_registered = False
            return
        row, word = self.stage[0]

        # look the page up once at its first word
        page = self.frame.page(word)
        if self.head_page != (row, page):
            self.allocate(row, page)
            self.head_page = (row, page)
            self.write_free_registered = False
            return
        if not self.write_free_registered:
            self.write_free_registered = self.target_free(row, word)
            return
        macro = self.page_of(row, word) // MACRO_PAGES
        if macro == read_macro:
            return
        self.stage.popleft()
        self.slot_writes[macro] += 1
        self.written_word = word + 1
        if self.written_word == self.frame.words:
            self.written_row = row + 1
            self.written_word = 0
        self.write_free_registered = bool(self.stage) and self.target_free(*self.stage[0])

    # window

    def row_ready(self, row, word, compare):
        if self.split:
            return self.written_at.get((row, word), self.cycle) < self.cycle
        written_row, written_word = compare
        return row < written_row or (row == written_row and word < written_word)

    def step_fetch(self):
        frame = self.frame
        compare = self.row_compare
        self.row_compare = (self.written_row, self.written_word)
        if self.fetch_done or compare is None:
            return None
        if self.fetch_state == "settle":
            self.settle -= 1
            if self.settle == 0:
                self.fetch_state = "fetch"
            return None
        rows = frame.pass_rows(self.fetch_pass)
        row = rows[self.fetch_row]
        sequence = self.fetched_words
        if sequence - self.release >= WINDOW_WORDS:
            return None
        live = False
        if not self.row_ready(row, self.fetch_word, compare):
            if self.split:
                queue = self.queues[self.queue_of(row, self.fetch_word)]
                head = queue[0][1:] if queue else None
            else:
                head = self.stage[0] if self.stage else None
            if self.fetch_row != 5 or head != (row, self.fetch_word):
                if self.fetch_row == 5:
                    self.newest_waits[self.fetch_pass] += 1
                return None
            live = True
        macro = None if live else self.page_of(row, self.fetch_word) // MACRO_PAGES
        if macro is not None:
            self.slot_reads[macro] += 1

        # step to the next row, word, batch or pass
        if self.fetch_row < 5:
            self.fetch_row += 1
            return macro
        self.fetch_row = 0
        self.fetched_words += 1
        batch = frame.batch_ending.get(self.fetch_word)
        if batch is not None:
            self.landed[(self.fetch_pass, batch)] = self.cycle + READ_LATENCY
        if self.fetch_word == frame.words - 1:
            self.note_pass_end()
            self.fetch_pass += 1
            self.fetch_word = 0
            if self.fetch_pass == frame.passes:
                self.fetch_done = True
            else:
                self.fetch_state = "settle"
                self.settle = 2
        else:
            self.fetch_word += 1
        return macro

    def note_pass_end(self):
        # Count where row 2k+4 stands as the window leaves quad row k
        frame = self.frame
        row = 2 * self.fetch_pass + 4
        if row >= frame.height:
            return
        staged = [entry for entry in self.stage if entry[0] == row]
        if self.word_register is not None and self.word_register[0] == row:
            staged.append(self.word_register)
        if self.written_row > row:
            written = frame.words
        elif self.written_row == row:
            written = self.written_word
        else:
            written = 0
        self.pass_end[self.fetch_pass] = {
            "written": (self.written_row, self.written_word),
            "fill": self.stage_fill(),
            "to come": frame.words - written - len(staged),
        }

    # sequencer

    def update_release(self):
        frame = self.frame
        column = 16 * self.count_batch - 2 + self.count_slice
        word = -1 if column < 0 else column // 3
        if word < 0:
            release = 0
        elif self.count_batch != frame.batches - 1:
            release = min(word, (16 * (self.count_batch + 1) - 2) // 3)
        else:
            release = min(word, frame.words - 2)
        self.release = self.count_base + release

    def output_stalled(self):
        if self.source == "stalls":
            return self.cycle % STALL_PERIOD < STALL_CYCLES
        return self.hold

    def step_sequencer(self):
        frame = self.frame
        if self.seq_state == "wait":
            if self.landed.get((0, 0)) is not None:
                self.seq_state = "param"
                self.seq_count = PARAM_WORDS
            return
        if self.output_stalled():
            return
        if self.seq_state == "param":
            self.seq_count -= 1
            if self.seq_count == 0:
                self.seq_state = "slot"
                self.slot_cycle = 0
            return
        if self.seq_state == "drain":
            self.step_tiles()
            self.step_slot()
            return
        if self.slot_cycle == SLICE_FIRST - 1:
            landed = self.landed.get((self.slot_pass, self.slot_batch))
            if landed is None or landed > self.cycle:
                self.landing_holds[self.slot_pass] += 1
                return
        self.step_tiles()
        if self.slot_cycle == SLICE_FIRST and self.slot_batch == 0:
            self.pass_start.setdefault(self.slot_pass, self.cycle)
        if SLICE_FIRST <= self.slot_cycle < SLICE_FIRST + SLICES:
            self.count_slice += 1
            if self.count_slice == SLICES:
                self.count_slice = 0
                if self.count_batch == frame.batches - 1:
                    self.count_batch = 0
                    self.count_base += frame.words
                else:
                    self.count_batch += 1
            self.update_release()
        if self.step_slot():
            if self.slot_batch == frame.batches - 1:
                self.slot_batch = 0
                self.slot_pass += 1
                if self.slot_pass == frame.passes:
                    self.seq_state = "drain"
            else:
                self.slot_batch += 1

    def step_slot(self):
        self.slot_cycle += 1
        if self.slot_cycle < SLOT_CYCLES:
            return False
        self.slot_cycle = 0
        self.slot_index += 1
        return True

    # tiles and output

    def step_tiles(self):
        # Each tile delivers its quad of a batch four slots later, one tile a cycle
        tile = self.slot_cycle - QUAD_SET
        batch_slot = self.slot_index - QUAD_SLOTS
        if 0 <= tile < TILES and 0 <= batch_slot < self.frame.passes * self.frame.batches:
            self.quad_pushes.append(self.cycle + QUAD_LATENCY)

    def sink_ready(self):
        if self.source == "backpressure":
            return self.cycle % SINK_PERIOD < SINK_READY
        return True

    def step_output(self):
        frame = self.frame
        per_row = frame.width // 2
        ready = self.sink_ready()
        if ready and not self.output_valid and self.quads_taken > 0:
            self.starved += 1
        if ready and self.output_valid:
            if self.quads_taken % per_row == 0:
                self.row_taken[self.quads_taken // per_row] = self.cycle
                self.row_starved[self.quads_taken // per_row] = self.starved
            self.quads_taken += 1
        pop = self.fifo > 0 and (not self.output_valid or ready)
        if pop:
            self.fifo -= 1
            self.output_valid = True
        elif ready:
            self.output_valid = False
        while self.quad_pushes and self.quad_pushes[0] == self.cycle:
            self.quad_pushes.popleft()
            self.fifo += 1
        if self.fifo > OUTPUT_DEPTH:
            raise RuntimeError(f"quad FIFO overflow at cycle {self.cycle}")

        # stall from the registered fill, and the sequencer's hold registered again
        self.hold = self.output_stall
        self.output_stall = self.fifo >= OUTPUT_STALL

    def close_slot(self):
        for macro in range(len(self.slot_reads)):
            self.worst_load = max(self.worst_load, self.slot_reads[macro] + self.slot_writes[macro])
            self.worst_reads = max(self.worst_reads, self.slot_reads[macro])
        self.slot_reads = [0] * len(self.slot_reads)
        self.slot_writes = [0] * len(self.slot_writes)

    # run

    def run(self, limit):
        frame = self.frame
        self.update_release()
        while self.quads_taken < self.quads:
            self.step_input()
            self.step_unpacker()
            read_macro = self.step_fetch()
            if self.split:
                self.step_write_split(read_macro)
                for index in range(2):
                    self.queue_peak[index] = max(self.queue_peak[index], len(self.queues[index]))
            else:
                self.step_write(read_macro)
            self.step_sequencer()
            self.step_output()
            self.stage_peak = max(self.stage_peak, self.stage_fill() + (self.word_register is not None))
            if self.cycle % SLOT_CYCLES == SLOT_CYCLES - 1:
                self.close_slot()
            self.ready = len(self.skid) + (self.port is not None) + 1 <= SKID_DEPTH - 1
            self.cycle += 1
            if self.cycle > limit:
                return None
        # Time a paced sink where it takes each quad row's first quad, as the testbench does, and other runs at
        # each quad row's first slice
        first, last = 1, frame.passes - 2
        quads = (last - first) * frame.width / 2
        if self.source != "backpressure":
            self.sink_wait = None
            return (self.pass_start[last] - self.pass_start[first]) / quads
        self.sink_wait = self.row_starved[last] - self.row_starved[first]
        return (self.row_taken[last] - self.row_taken[first]) / quads


def measure(width, height, source, stage_depth, split=False, row_pad=True):
    frame = Frame(width, height, row_pad)
    model = Model(frame, source, stage_depth, split)
    rate = model.run(limit=40 * width * height)
    return rate, model


def bank_scan(width, height):
    # Count the window rows whose current pages share one macro
    frame = Frame(width, height)
    model = Model(frame, "paced", STAGE_DEPTH)
    for row in range(height):
        for page in range(frame.pages):
            model.allocate(row, page)
    worst = (0, 0, 0)
    for index in range(frame.passes):
        rows = sorted(set(frame.pass_rows(index)))
        for page in range(frame.pages):
            macros = collections.Counter(model.table[(row, page)] // MACRO_PAGES for row in frame.pass_rows(index))
            count = max(macros.values())
            if count > worst[0]:
                worst = (count, index, page)
    return worst


def print_rows(model):
    # Row 2k+4 as the window leaves quad row k, the window's waits for row 2k+5 and the sequencer's waits for the
    # window in quad row k+1, which hold back the last quads of quad row k, and the sink's idle ready cycles
    frame = model.frame
    print(f"{'':>6} {'quad row':>9} {'written':>11} {'staged':>7} {'row 2k+4 to come':>17} "
          f"{'row 2k+5 waits':>15} {'landing waits':>14} {'sink wait':>10}")
    for index in range(frame.passes - 1):
        end = model.pass_end.get(index)
        if end is None:
            written, staged, coming = "-", "-", "-"
        else:
            written = "{}:{}".format(*end["written"])
            staged, coming = end["fill"], end["to come"]
        wait = "-"
        if index + 1 in model.row_starved:
            wait = model.row_starved[index + 1] - model.row_starved[index]
        print(f"{'':>6} {index:>9} {written:>11} {staged:>7} {coming:>17} {model.newest_waits[index + 1]:>15} "
              f"{model.landing_holds[index + 1]:>14} {wait:>10}")
    print(f"{'':>6} sink ready without a quad over the frame: {model.starved} cycles")


def main(arguments):
    parser = argparse.ArgumentParser(description="cycles a quad of the paged line store")
    parser.add_argument("--height", type=int, default=64)
    parser.add_argument("--stage-depth", type=int)
    parser.add_argument("--width", type=int, action="append")
    parser.add_argument("--source", choices=SOURCES, action="append")
    parser.add_argument("--split", action="store_true", help="stage in two queues, one for each freed row")
    parser.add_argument("--banks", action="store_true", help="only count the window rows that share a macro")
    parser.add_argument("--no-row-pad", dest="row_pad", action="store_false",
                        help="start every row at word 0 of its first page, as the released store does")
    parser.add_argument("--release", action="store_true",
                        help="the store of release 1.0: rows not padded and a staging buffer of 48 words")
    parser.add_argument("--rows", action="store_true", help="print the counts of every quad row")
    options = parser.parse_args(arguments)
    if options.release:
        options.row_pad = False
    if options.stage_depth is None:
        options.stage_depth = RELEASE_STAGE_DEPTH if options.release else STAGE_DEPTH
    widths = options.width or WIDTHS
    sources = options.source or SOURCES
    if options.banks:
        print(f"height {options.height}: most window rows in one macro, at quad row and page")
        for asked in widths:
            count, index, page = bank_scan(max(64, min(6144, asked & ~15)), options.height)
            print(f"{asked:>6} {count:>3} rows, quad row {index}, page {page}")
        return 0
    padding = "padded to end on a page" if options.row_pad else "not padded"
    print(f"staging depth {options.stage_depth} words, page {PAGE_WORDS} words, height {options.height}, "
          f"rows of 32 pages {padding}")
    print(f"{'width':>6} {'source':>13} {'cycles a quad':>14} {'staging peak':>13} {'held cycles':>12} "
          f"{'macro reads':>12} {'macro load':>11} {'sink wait':>10} {'pad':>4}")
    failed = False
    for asked in widths:
        width = max(64, min(6144, asked & ~15))
        if width != asked:
            print(f"WIDTH {asked} is taken as {width}")
        for source in sources:
            rate, model = measure(width, options.height, source, options.stage_depth, options.split,
                                  options.row_pad)
            if rate is None:
                print(f"{asked:>6} {source:>13} {'no progress':>14}")
                failed = True
                continue
            held = "-" if source == "burst" else model.held
            wait = "-" if model.sink_wait is None else model.sink_wait
            print(f"{asked:>6} {source:>13} {rate:>14.3f} {model.stage_peak:>13} {held:>12} {model.worst_reads:>12} "
                  f"{model.worst_load:>11} {wait:>10} {model.frame.pad:>4}", flush=True)
            if options.rows:
                print_rows(model)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
