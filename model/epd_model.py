# Partial-update engine reference model

from dataclasses import dataclass, field, replace

WIDTH = 400
HEIGHT = 300
SLICES = 4
SLICE_COLUMNS = 100
GROUP = 10
GROUPS = SLICE_COLUMNS // GROUP
LANES = 10
LINE_PERIOD = 100 // LANES
MAX_RECTS = 16
WAVE_ENTRIES = 256
FILL_WORDS = 938

# Testbench timing assumed by the generator, in clk cycles
PREPARE_CYCLES = 400
SETTLE_CYCLES = 64
FILL_MIN_CYCLES = FILL_WORDS
FILL_MAX_CYCLES = 1500
APB_MIN_CYCLES = 8
APB_MAX_CYCLES = 24
APB_CLK_MAX_CYCLES = 64
HOST_MAX_CYCLES = 4
ROW_DRAIN_CYCLES = 20
RESET_MIN_CYCLES = 16
RESET_SETTLE_MIN = 34
RESET_SETTLE_MAX = 50
PIPELINE_CYCLES = 16

# Releases of the interface. Release 1.2 adds CMD.STOP and STATUS.STOPPED.
RELEASES = ("1.1", "1.2")

# Stop timing in clk edges after the launch edge of a frame strobe, which the
# engine samples at the next edge. A stop decided at or before the launch edge
# is held when the first frame strobe is sampled, and one decided up to 6 edges
# after the launch is held at that strobe's decision. The sequencer is idle
# from launch + 2 after a stop at the first strobe and from launch + 8 after a
# decision that ends the update, so a request decided at or before that edge
# still finds it busy.
FIRST_STOP_LATEST = 0
DECISION_STOP_LATEST = 6
FIRST_IDLE_EDGE = 2
DECISION_IDLE_EDGE = 8


def set_lanes(lanes):
    """Retime the model for a slice with another lane count."""
    global LANES, LINE_PERIOD, ROW_DRAIN_CYCLES
    if lanes not in (5, 10):
        raise ValueError(f"LANES must be 5 or 10, not {lanes}")
    LANES = lanes
    LINE_PERIOD = 100 // lanes
    ROW_DRAIN_CYCLES = 2 * LINE_PERIOD


# Register offsets
CTRL = 0x000
CMD = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
COUNTS = 0x014
LOAD = 0x018
RECT_EN = 0x01C
RECT_BASE = 0x040
WAVE_BASE = 0x400

CTRL_MASK = 0x3FF3
IRQ_MASK = 0x1F
LOAD_MASK = 0x01FF01FF
RECT_MASK = 0x01FF01FF
LOAD_RESET = 299 << 16

CMD_START = 1
CMD_FILL = 2
CMD_LOAD = 4
CMD_STOP = 8

STATUS_STOPPED = 16

IRQ_DONE = 1
IRQ_OVERRUN = 2
IRQ_FRAME_ERR = 4
IRQ_FILL = 8
IRQ_STREAM = 16


class ScenarioError(Exception):
    """The scenario depends on behaviour that the interface leaves open."""


def xorshift32(seed):
    state = seed & 0xFFFFFFFF
    if state == 0:
        raise ValueError("xorshift32 seed must be nonzero")
    while True:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        yield state


# Compositing

def blend_formula(alpha, over, back):
    return (alpha * over + (255 - alpha) * back + 127) // 255


def quantize(alpha, over, back):
    # Compare against the three level boundaries instead of dividing by 255.
    total = alpha * over + (255 - alpha) * back + 127
    level = 0
    for boundary in (255 * 64, 255 * 128, 255 * 192):
        if total >= boundary:
            level += 1
    return level


# Rectangles

def clip_rect(rect):
    x0, x1, y0, y1 = rect
    x1 = min(x1, WIDTH - 1)
    y1 = min(y1, HEIGHT - 1)
    if x0 > x1 or y0 > y1:
        return None
    return (x0, x1, y0, y1)


def union_rect(first, second):
    """Return the union of two rectangles when it is exactly a rectangle."""
    ax0, ax1, ay0, ay1 = first
    bx0, bx1, by0, by1 = second
    if ax0 <= bx0 and bx1 <= ax1 and ay0 <= by0 and by1 <= ay1:
        return first
    if bx0 <= ax0 and ax1 <= bx1 and by0 <= ay0 and ay1 <= by1:
        return second
    if (ax0, ax1) == (bx0, bx1) and ay0 <= by1 + 1 and by0 <= ay1 + 1:
        return (ax0, ax1, min(ay0, by0), max(ay1, by1))
    if (ay0, ay1) == (by0, by1) and ax0 <= bx1 + 1 and bx0 <= ax1 + 1:
        return (min(ax0, bx0), max(ax1, bx1), ay0, ay1)
    return None


def merge_rects(rects):
    """Merge the first mergeable pair in index order until none is left."""
    merged = list(rects)
    changed = True
    while changed:
        changed = False
        for i in range(len(merged)):
            for j in range(i + 1, len(merged)):
                union = union_rect(merged[i], merged[j])
                if union is not None:
                    merged[i] = union
                    del merged[j]
                    changed = True
                    break
            if changed:
                break
    return merged


def merge_counts(rects):
    """Return every final count that some order of pair merges can reach."""
    counts = set()
    seen = set()

    def visit(state):
        key = tuple(sorted(state))
        if key in seen:
            return
        seen.add(key)
        final = True
        for i in range(len(state)):
            for j in range(i + 1, len(state)):
                union = union_rect(state[i], state[j])
                if union is not None:
                    final = False
                    rest = [r for k, r in enumerate(state) if k not in (i, j)]
                    visit(rest + [union])
        if final:
            counts.add(len(state))

    visit(list(rects))
    return counts


def row_masks(rects):
    """OR of the rectangles that cover each row, as one integer per row."""
    masks = [0] * HEIGHT
    for rect in rects:
        x0, x1, y0, y1 = rect
        bits = ((1 << (x1 + 1)) - 1) ^ ((1 << x0) - 1)
        for row in range(y0, y1 + 1):
            masks[row] |= bits
    return masks


def snapshot_rects(raw_rects, enables):
    """Clip the enabled rectangles and check that their merged count is settled."""
    enabled = []
    for n in range(MAX_RECTS):
        if not enables >> n & 1:
            continue
        registers = raw_rects[n]
        if registers is None or None in registers:
            raise ScenarioError(f"rectangle {n} is enabled but not programmed")
        x_register, y_register = registers
        enabled.append((x_register & 0x1FF, x_register >> 16 & 0x1FF,
                        y_register & 0x1FF, y_register >> 16 & 0x1FF))
    clipped = [clip_rect(rect) for rect in enabled]
    clipped = [rect for rect in clipped if rect is not None]
    count = len(merge_rects(clipped))

    # Leave the count open when it depends on merge order, clipping or empty
    # rectangles, because the interface does not fix those cases.
    if len(clipped) != len(enabled) or merge_counts(clipped) != {count}:
        count = None
    elif merge_counts(enabled) != {count}:
        count = None
    return clipped, count


# Waveform

def drive_code(entry, from_gray, to_gray):
    shift = 2 * (4 * from_gray + to_gray)
    return (entry >> shift) & 3


# Time

@dataclass(frozen=True)
class Time:
    """A moment of the bench's timeline, held two ways.

    First as early to late cycles after a point, where a point holds the sums
    of the lower and upper bounds of every command length before it. Second as
    early to late cycles after the last mark, which strobes make exact again.
    """
    order: int
    low: int
    high: float
    early: float = 0
    late: float = 0
    chain: int = 0
    chain_early: float = 0
    chain_late: float = 0


class Clock:
    def __init__(self):
        self.order = 0
        self.low = 0
        self.high = 0
        self.chain = 0
        self.chain_early = 0
        self.chain_late = 0

    @property
    def now(self):
        return self.window(0, 0)

    def window(self, early, late):
        return Time(self.order, self.low, self.high, early, late, self.chain,
                    self.chain_early + early, self.chain_late + late)

    def between(self, later, earlier):
        """Bounds of later - earlier."""
        if later.order >= earlier.order:
            low, high = later.low - earlier.low, later.high - earlier.high
        else:
            low, high = later.high - earlier.high, later.low - earlier.low
        low += later.early - earlier.late
        high += later.late - earlier.early
        if later.chain == earlier.chain:
            low = max(low, later.chain_early - earlier.chain_late)
            high = min(high, later.chain_late - earlier.chain_early)
        return low, high

    def advance(self, low, high):
        self.order += 1
        self.low += low
        self.high += high
        self.chain_early += low
        self.chain_late += high

    def mark(self):
        self.chain += 1
        self.chain_early = 0
        self.chain_late = 0
        return self.now

    def strobe(self, reference, gap):
        launch = reference.chain_early + gap
        if reference.chain != self.chain or launch < self.chain_late:
            raise ScenarioError("strobe launch may have passed already")
        self.order += 1
        self.low += launch - self.chain_late
        self.high += launch - self.chain_early
        self.chain_early = launch
        self.chain_late = launch
        return self.now


# Engine

@dataclass
class Update:
    masks: list
    band: int
    length: int
    force: bool
    wave: list
    start_end: Time
    running: bool = False
    armed_rows: set = field(default_factory=set)
    rows_read: int = 0
    errors: bool = False
    active: bool = False
    stop: Time = None
    stop_open: bool = False
    first_frame: Time = None
    last_frame: Time = None
    last_clean: bool = False
    lines_after_frame: int = 0


class Engine:
    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"release must be one of {RELEASES}, not {release}")
        self.release = release
        self.stop_command = release != "1.1"
        self.clock = Clock()

        # Memories keep their contents through resets
        self.targets = [[None] * WIDTH for _ in range(HEIGHT)]
        self.phases = [[None] * WIDTH for _ in range(HEIGHT)]
        self.displayed = [[None] * WIDTH for _ in range(HEIGHT)]
        self.overlay = [[None] * WIDTH for _ in range(2)]
        self.wave = [None] * WAVE_ENTRIES
        self.rects = [None] * MAX_RECTS

        self.status_events = []
        self.reset_pclk()
        self.reset_clk()
        self.rects_known = True
        self.counts_known = True
        self.strobe_reference = self.clock.mark()

    # Reset effects

    def reset_pclk(self):
        self.ctrl = 0
        self.irq_status = 0
        self.irq_open = 0
        self.irq_enable = 0
        self.load = LOAD_RESET
        self.rect_en = 0
        self.rects_known = False
        self.counts_known = False

    def reset_clk(self):
        update = getattr(self, "update", None)
        if update is not None:
            self._forget_display()
            self.phases = [[None] * WIDTH for _ in range(HEIGHT)]
        if getattr(self, "fill", None) is not None:
            self._forget_display()
        if getattr(self, "load_open", False):
            for row in range(self.load_first, self.load_last + 1):
                self.targets[row] = [None] * WIDTH
            self.overlay = [[None] * WIDTH for _ in range(2)]

        self.update = None
        self.update_ends = []
        self.stopped = False
        self.frame_errors_open = False
        self.fill = None
        self.load_open = False
        self.load_row = 0
        self.load_first = 0
        self.load_last = 0
        self.load_overlay = False
        self.overlay_count = 0
        self.background_count = 0
        self.background = [0] * WIDTH
        self.row_count = 0
        self.lines_since_frame = 0
        self.last_line = None
        self.last_frame = None
        self.last_read = None
        self.overruns = 0
        self.frame_errors = 0
        self.rects_known = False
        self.rect_count = 0

    def _forget_display(self):
        self.displayed = [[None] * WIDTH for _ in range(HEIGHT)]

    # Events and settling

    def _event(self, time):
        kept = [old for old in self.status_events if self.clock.between(time, old)[0] < 0]
        self.status_events = kept + [time]

    def _raise_irq(self, bit, time):
        self.irq_status |= bit
        self._event(time)

    def settle_needed(self, fill_end=True):
        """Cycles still to wait before a status register can be read."""
        events = list(self.status_events)
        if fill_end and self.fill is not None:
            start, _ = self.fill
            events.append(replace(start, early=start.early + FILL_MAX_CYCLES,
                                  late=start.late + FILL_MAX_CYCLES,
                                  chain_early=start.chain_early + FILL_MAX_CYCLES,
                                  chain_late=start.chain_late + FILL_MAX_CYCLES))
        needed = 0
        for event in events:
            needed = max(needed, SETTLE_CYCLES - self.clock.between(self.clock.now, event)[0])
        return needed

    def _require_settled(self, what):
        if self.settle_needed(fill_end=False) > 0:
            raise ScenarioError(f"{what} is read too close to an event")

    def _fill_state(self, decision):
        """Return True while the fill surely runs, False once it surely ended."""
        if self.fill is None:
            return False
        start, gray = self.fill
        after_low, after_high = self.clock.between(decision, start)
        if after_high < FILL_MIN_CYCLES:
            return True
        if after_low >= FILL_MAX_CYCLES:
            self.displayed = [[gray] * WIDTH for _ in range(HEIGHT)]
            self.fill = None
            end = Time(start.order, start.low, start.high,
                       start.early + FILL_MIN_CYCLES, start.late + FILL_MAX_CYCLES,
                       start.chain, start.chain_early + FILL_MIN_CYCLES,
                       start.chain_late + FILL_MAX_CYCLES)
            self._raise_irq(IRQ_FILL, end)
            return False
        raise ScenarioError("request while the fill may or may not have ended")

    def _busy(self, decision):
        if self.update is not None:
            if self.update.stop_open:
                raise ScenarioError("request while a stop may or may not have ended the update")
            return True
        return self._ending(decision) or self._fill_state(decision)

    def _ending(self, decision):
        """Return True while the sequencer surely has not returned to idle
        after the strobe that ended the update, False once it surely has."""
        if not self.update_ends:
            return False
        busy = idle = True
        for time, idle_edge in self.update_ends:
            low, high = self.clock.between(decision, time)
            busy = busy and high <= idle_edge
            idle = idle and low > idle_edge
        if busy:
            return True
        if idle:
            self.update_ends = []
            return False
        raise ScenarioError("request against the end of an update")

    def _require_decided(self, what):
        if self.update is not None and self.update.stop_open:
            raise ScenarioError(f"{what} is read while a stop may or may not have ended the update")

    # APB

    def apb_write(self, addr, data):
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if addr == CMD or WAVE_BASE <= addr < WAVE_BASE + 4 * WAVE_ENTRIES:
            decision = self.clock.window(0, APB_CLK_MAX_CYCLES)
            self.clock.advance(APB_MIN_CYCLES, APB_CLK_MAX_CYCLES)
            if addr == CMD:
                return self._command(data, decision)
            if self._busy(decision):
                return "err"
            self.wave[(addr - WAVE_BASE) >> 2] = data
            return "ok"

        if addr == IRQ_STATUS:
            self._require_settled("IRQ_STATUS")
        self.clock.advance(APB_MIN_CYCLES, APB_MAX_CYCLES)
        if addr == CTRL:
            if self.load_open:
                raise ScenarioError("CTRL written while a load is open")
            self.ctrl = data & CTRL_MASK
        elif addr == IRQ_STATUS:
            self.irq_status &= ~data & IRQ_MASK
            self.irq_open &= ~data & IRQ_MASK
        elif addr == IRQ_ENABLE:
            self.irq_enable = data & IRQ_MASK
        elif addr == LOAD:
            if self.load_open:
                raise ScenarioError("LOAD written while a load is open")
            self.load = data & LOAD_MASK
        elif addr == RECT_EN:
            self.rect_en = data & 0xFFFF
        elif RECT_BASE <= addr < RECT_BASE + 8 * MAX_RECTS:
            index = (addr - RECT_BASE) >> 3
            fields = self.rect_registers(index)
            fields[(addr >> 2) & 1] = data & RECT_MASK
            self.rects[index] = tuple(fields)
        else:
            return "err"
        return "ok"

    def rect_registers(self, index):
        if self.rects[index] is None:
            return [None, None]
        return list(self.rects[index])

    def apb_read(self, addr):
        """Return (status, data, mask) of a read."""
        addr &= 0xFFC
        if WAVE_BASE <= addr < WAVE_BASE + 4 * WAVE_ENTRIES:
            decision = self.clock.window(0, APB_CLK_MAX_CYCLES)
            self.clock.advance(APB_MIN_CYCLES, APB_CLK_MAX_CYCLES)
            if self._busy(decision):
                return "err", 0, 0
            entry = self.wave[(addr - WAVE_BASE) >> 2]
            if entry is None:
                return "ok", 0, 0
            return "ok", entry, 0xFFFFFFFF

        if addr in (STATUS, IRQ_STATUS, COUNTS):
            self._fill_state(self.clock.window(0, APB_MAX_CYCLES))
            self._require_settled(f"register {addr:03x}")
            self._require_decided(f"register {addr:03x}")
        self.clock.advance(APB_MIN_CYCLES, APB_MAX_CYCLES)
        if addr == CTRL:
            return "ok", self.ctrl, 0xFFFFFFFF
        if addr == CMD:
            return "ok", 0, 0xFFFFFFFF
        if addr == STATUS:
            value = (int(self.update is not None) | int(self.fill is not None) << 1
                     | int(self.load_open) << 2 | int(self.stopped) << 4 | self.rect_count << 8)
            mask = 0xFFFFFFFF if self.rects_known else ~0x1F00 & 0xFFFFFFFF
            return "ok", value, mask
        if addr == IRQ_STATUS:
            return "ok", self.irq_status & ~self.irq_open, ~self.irq_open & 0xFFFFFFFF
        if addr == IRQ_ENABLE:
            return "ok", self.irq_enable, 0xFFFFFFFF
        if addr == COUNTS:
            value = self.overruns % 256 | (self.frame_errors % 256) << 8
            mask = 0xFFFFFFFF if self.counts_known else 0xFFFF0000
            if self.frame_errors_open:
                mask &= ~0xFF00
            return "ok", value & mask, mask
        if addr == LOAD:
            return "ok", self.load, 0xFFFFFFFF
        if addr == RECT_EN:
            return "ok", self.rect_en, 0xFFFFFFFF
        if RECT_BASE <= addr < RECT_BASE + 8 * MAX_RECTS:
            value = self.rect_registers((addr - RECT_BASE) >> 3)[(addr >> 2) & 1]
            if value is None:
                return "ok", 0, 0
            return "ok", value, 0xFFFFFFFF
        return "err", 0, 0

    def status_after_end(self):
        """Return the STATUS value and mask that the first read showing UPDATE
        at 0 returns after an update's end, and the cycles within which that
        read comes. The clock moves past the read."""
        if self.update is not None or not self.update_ends:
            raise ScenarioError("no ended update to wait for")
        if self.fill is not None or self.load_open:
            raise ScenarioError("STATUS waited on during a fill or a load")
        cycles = int(self.settle_needed()) + APB_MAX_CYCLES
        self.clock.advance(APB_MIN_CYCLES, cycles)
        value = int(self.stopped) << 4 | self.rect_count << 8
        mask = 0xFFFFFFFF if self.rects_known else ~0x1F00 & 0xFFFFFFFF
        return value, mask, cycles

    def irq(self):
        self._fill_state(self.clock.now)
        self._require_settled("irq")
        self._require_decided("irq")
        if self.irq_open & self.irq_enable:
            raise ScenarioError("irq depends on an interrupt bit that is left open")
        return int(self.irq_status & self.irq_enable != 0)

    # Commands

    def command(self, data, decision):
        """Decide a CMD write at the given time, without moving the clock."""
        return self._command(data & 0xFFFFFFFF, decision)

    def _command(self, data, decision):
        if self.stop_command:
            bits = data & 15
            known = (CMD_START, CMD_FILL, CMD_LOAD, CMD_STOP)
        else:
            bits = data & 7
            known = (CMD_START, CMD_FILL, CMD_LOAD)
        if bits not in known:
            return "err"
        if bits == CMD_STOP:
            self._stop(decision)
            return "ok"
        busy = self._busy(decision)
        if bits == CMD_START:
            if busy or self.load_open or (self.ctrl >> 8 & 15) == 0:
                return "err"
            self._start(decision)
        elif bits == CMD_FILL:
            if busy or self.load_open:
                return "err"
            self.fill = (decision, self.ctrl >> 12 & 3)
            self._event(decision)
        else:
            if busy:
                return "err"
            self.load_open = True
            self.load_first = self.load & 0x1FF
            self.load_last = self.load >> 16 & 0x1FF
            if not self.load_first <= self.load_last < HEIGHT:
                raise ScenarioError("LOAD rows outside the panel")
            self.load_overlay = bool(self.ctrl & 1)
            self.load_row = self.load_first
            self.overlay_count = 0
            self.background_count = 0
            self._event(decision)
        return "ok"

    def _start(self, decision):
        rects, count = snapshot_rects(self.rects, self.rect_en)
        band = self.ctrl >> 4 & 15
        self.update = Update(
            masks=row_masks(rects),
            band=band,
            length=self.ctrl >> 8 & 15,
            force=bool(self.ctrl & 2),
            wave=self.wave[16 * band:16 * band + 16],
            start_end=decision,
        )
        self.rect_count = count or 0
        self.rects_known = count is not None
        self.overruns = 0
        self.frame_errors = 0
        self.counts_known = True
        self.frame_errors_open = False
        self.stopped = False
        self.update_ends = []
        self._event(decision)

    def _stop(self, decision):
        """Hold a stop until the update ends. A stop while idle, during a fill
        or a load, after the update's end or behind another stop has no effect."""
        update = self.update
        if update is None or update.stop is not None:
            return
        update.stop = decision
        if not update.running:
            return

        # A stop decided after a frame strobe's launch can still be held at
        # that strobe's sampling or decision, which the model has passed.
        low, _ = self.clock.between(decision, update.first_frame)
        if low <= FIRST_STOP_LATEST:
            raise ScenarioError("stop may be held when the first frame strobe is sampled")
        if update.last_frame is None or update.last_clean:
            return
        low, high = self.clock.between(decision, update.last_frame)
        if low > DECISION_STOP_LATEST:
            return
        if update.lines_after_frame:
            raise ScenarioError("stop may end the update before line strobes that the model read")
        if high <= DECISION_STOP_LATEST:
            self._end_update(update.last_frame, DECISION_IDLE_EDGE, stopped=True)
        else:
            update.stop_open = True

    def _end_update(self, time, idle_edge, stopped):
        self.update = None
        self.update_ends.append((time, idle_edge))
        if stopped:
            self.stopped = True
        self._raise_irq(IRQ_DONE, time)

    # Host stream

    def host_ready(self):
        self._fill_state(self.clock.now)
        return self.load_open and self.update is None and self.fill is None

    def host_word(self, layer, last, data, timed=True):
        if not self.host_ready():
            raise ScenarioError("host word while the stream is refused")
        if timed:
            self.clock.advance(1, HOST_MAX_CYCLES)
        row_parity = self.load_row & 1
        if layer:
            word = self.overlay_count
            for m in range(2):
                pixel = data >> (16 * m) & 0xFFFF
                self.overlay[row_parity][2 * word + m] = (pixel >> 8, pixel & 0xFF)
            ends = word == 199
            self.overlay_count = (word + 1) % 200
        else:
            word = self.background_count
            for m in range(4):
                self.background[4 * word + m] = data >> (8 * m) & 0xFF
            ends = word == 99
            self.background_count = (word + 1) % 100
        if bool(last) != ends:
            self._raise_irq(IRQ_STREAM, self.clock.window(0, PIPELINE_CYCLES))
        if not layer and ends:
            self._finish_row()

    def _finish_row(self):
        row = self.load_row
        targets = []
        for column in range(WIDTH):
            back = self.background[column]
            if self.load_overlay:
                stored = self.overlay[row & 1][column]
                if stored is None:
                    targets.append(None)
                    continue
                alpha, over = stored
            else:
                alpha, over = 0, 0
            targets.append(quantize(alpha, over, back))
        self.targets[row] = targets
        self.phases[row] = [0] * WIDTH
        self.load_row += 1
        if self.load_row > self.load_last:
            self.load_open = False
            self._event(self.clock.window(0, PIPELINE_CYCLES))

    def image(self, seed, first, last, overlay):
        # Move the clock to the end of the command first, so that the close of
        # the load is stamped there and not at its start.
        count = (last - first + 1) * (300 if overlay else 100)
        self.clock.advance(count, count * HOST_MAX_CYCLES)
        words = xorshift32(seed)
        for _ in range(first, last + 1):
            if overlay:
                for n in range(200):
                    self.host_word(1, n == 199, next(words), timed=False)
            for n in range(100):
                self.host_word(0, n == 99, next(words), timed=False)
        return count

    # Strobes

    def _early(self, time, previous):
        if previous is None:
            return False
        low, high = self.clock.between(time, previous)
        if high < LINE_PERIOD:
            return True
        if low >= LINE_PERIOD:
            return False
        raise ScenarioError("strobe class depends on the bench's speed")

    def wait(self, cycles):
        self.clock.advance(cycles, cycles)

    def mark(self):
        self.strobe_reference = self.clock.mark()

    def earliest_gap(self, minimum=0, after=None, distance=0):
        """Smallest gap from the strobe reference that the bench surely reaches in time."""
        reference = self.strobe_reference
        gap = max(minimum, self.clock.between(self.clock.now, reference)[1])
        if after is not None:
            gap = max(gap, distance - self.clock.between(reference, after)[0])
        return int(gap)

    def strobe_time(self, gap):
        time = self.clock.strobe(self.strobe_reference, gap)
        self.strobe_reference = time
        return time

    def line(self, time):
        """Apply a line strobe and return the groups per slice that it reads."""
        self._fill_state(time)
        early = self._early(time, self.last_line) or self._early(time, self.last_frame)
        row = self.row_count
        self.row_count += 1
        self.lines_since_frame += 1
        self.last_line = time

        update = self.update
        if update is None or not update.running:
            return None
        if update.stop_open:
            raise ScenarioError("line strobe while a stop may or may not have ended the update")
        update.lines_after_frame += 1
        if row >= HEIGHT:
            self.frame_errors += 1
            update.errors = True
            self._raise_irq(IRQ_FRAME_ERR, time)
            return None
        if early:
            self.overruns += 1
            update.errors = True
            self._raise_irq(IRQ_OVERRUN, time)
            return None
        self.last_read = time
        update.rows_read += 1
        return self._read_row(row)

    def frame(self, time):
        """Apply a frame strobe; return True when it ends the update."""
        self._fill_state(time)
        early = self._early(time, self.last_line)
        short = self.lines_since_frame < HEIGHT
        self.last_frame = time
        self.row_count = 0
        self.lines_since_frame = 0

        update = self.update
        if update is None:
            return False
        if not update.running:
            low, _ = self.clock.between(time, update.start_end)
            if low < PREPARE_CYCLES:
                raise ScenarioError("frame strobe within the start preparation")
            update.first_frame = time
            if self._stop_held(time, FIRST_STOP_LATEST):
                self._end_update(time, FIRST_IDLE_EDGE, stopped=True)
                return True
            update.running = True
            return False

        # A stop that may have ended the update at the previous strobe: either
        # it did, or this strobe ends a frame without rows.
        if update.stop_open:
            if not self._stop_held(time, DECISION_STOP_LATEST):
                raise ScenarioError("frame strobe before the stop is decided")
            self.update_ends.append((update.last_frame, DECISION_IDLE_EDGE))
            if early or short:
                self.frame_errors_open = True
                if not self.irq_status & IRQ_FRAME_ERR:
                    self.irq_open |= IRQ_FRAME_ERR
                self._event(time)
            self._end_update(time, DECISION_IDLE_EDGE, stopped=True)
            return True

        if early or short:
            self.frame_errors += 1
            update.errors = True
            self._raise_irq(IRQ_FRAME_ERR, time)
        clean = update.rows_read == HEIGHT and not update.errors and not update.active
        update.rows_read = 0
        update.errors = False
        update.active = False
        update.last_frame = time
        update.last_clean = clean
        update.lines_after_frame = 0
        if clean or self._stop_held(time, DECISION_STOP_LATEST):
            self._end_update(time, DECISION_IDLE_EDGE, stopped=not clean)
            return True
        return False

    def _stop_held(self, time, latest):
        """Return True when the stop is surely held at a strobe launched at
        time, for a stop decided at most latest edges after the launch."""
        stop = self.update.stop
        if stop is None:
            return False
        low, high = self.clock.between(time, stop)
        if low >= -latest:
            return True
        if high < -latest:
            return False
        raise ScenarioError("stop may or may not be held at the frame strobe")

    def _read_row(self, row):
        update = self.update
        arming = row not in update.armed_rows
        update.armed_rows.add(row)
        mask = update.masks[row]
        targets = self.targets[row]
        displayed = self.displayed[row]
        phases = self.phases[row]
        groups = []
        for p in range(SLICES):
            slice_groups = []
            for k in range(GROUPS):
                value = 0
                for j in range(GROUP):
                    column = SLICE_COLUMNS * p + GROUP * k + j
                    code = self._pixel(row, column, arming, mask >> column & 1,
                                       targets, displayed, phases)
                    value |= code << (2 * j)
                slice_groups.append(value)
            groups.append(slice_groups)
        return groups

    def _pixel(self, row, column, arming, inside, targets, displayed, phases):
        update = self.update
        if arming:
            phase = 0
            if inside:
                target = targets[column]
                shown = displayed[column]
                if update.force:
                    phase = 1
                elif target is None or shown is None:
                    raise ScenarioError(f"arming depends on unknown gray at row {row}")
                elif target != shown:
                    phase = 1
        else:
            phase = phases[column]
            if phase is None:
                raise ScenarioError(f"unknown phase at row {row}")

        if phase == 0:
            phases[column] = 0
            return 0

        target = targets[column]
        shown = displayed[column]
        entry = update.wave[phase - 1]
        if target is None or shown is None or entry is None:
            raise ScenarioError(f"drive code depends on unknown data at row {row}")
        update.active = True
        code = drive_code(entry, shown, target)
        if phase == update.length:
            phases[column] = 0
            displayed[column] = target
        else:
            phases[column] = phase + 1
        return code

    # Resets

    def reset(self, which, cycles, now):
        if cycles < RESET_MIN_CYCLES:
            raise ScenarioError("reset shorter than the minimum")
        if which in ("CLK", "BOTH") and self.last_read is not None:
            low, _ = self.clock.between(self.clock.now, self.last_read)
            if low < ROW_DRAIN_CYCLES:
                raise ScenarioError("clk reset while a row may still be driven")
        if which in ("APB", "BOTH"):
            self._require_settled("the pclk domain at reset")
        self._fill_state(self.clock.window(0, cycles))

        if which in ("CLK", "BOTH"):
            self.reset_clk()
            self.counts_known = True
        if which in ("APB", "BOTH"):
            self.reset_pclk()
        if which == "BOTH":
            self.rect_count = 0
            self.rects_known = True
            self.counts_known = True

        self.clock.advance(cycles, cycles + 8)
        self._event(self.clock.now)
        if not now:
            self.clock.advance(RESET_SETTLE_MIN, RESET_SETTLE_MAX - 8)
