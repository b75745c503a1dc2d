# -----------------------------------------------------------------------------
# rct_model.py : reference model of the receive completion tracker
# -----------------------------------------------------------------------------

import numpy as np

CONTEXTS = 16
BEATS_PER_PACKET = 8
ELEMENTS = 16
CANONICAL_NAN32 = 0x7FC00000
CANONICAL_NAN16 = 0x7FC0

# Register offsets
REG_ID = 0x000
REG_CONFIG = 0x004
REG_ARM_CHUNK = 0x010
REG_ARM_SIZE = 0x014
REG_COMMAND = 0x018
REG_COMMAND_STATUS = 0x01C
REG_PKT_ACCEPTED = 0x020
REG_PKT_DUPLICATE = 0x024
REG_PKT_UNMATCHED = 0x028
REG_PKT_RANGE = 0x02C
REG_PKT_MALFORMED = 0x030
REG_CPL_DONE = 0x034
REG_CPL_ABORTED = 0x038
REG_CTX_STATE = 0x100
REG_CTX_CHUNK = 0x140

ID_VALUE = 0x52435401
CONFIG_VALUE = 4 | (16 << 8) | (21 << 16) | (16 << 24)

COUNTERS = ["accepted", "duplicate", "unmatched", "range", "malformed", "done", "aborted"]
COUNTER_OFFSET = dict(zip(COUNTERS, range(REG_PKT_ACCEPTED, REG_CPL_ABORTED + 4, 4)))

# Command results
RESULT_OK = 0
RESULT_BUSY = 1
RESULT_CHUNK_IN_USE = 2
RESULT_RANGE = 3
RESULT_NOT_ARMED = 4
RESULT_BAD_OP = 5

# Completion status
STATUS_DONE = 0
STATUS_ABORTED = 1
STATUS_MALFORMED = 2
STATUS_LINK_CUT = 3

# Context states as read in CTX_STATE
IDLE, ARMED, DRAINING, POSTING = 0, 1, 2, 3


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def widen(bf16):
    """BF16 bit patterns to FP32 bit patterns (exact)."""
    return np.asarray(bf16, dtype=np.uint32) << np.uint32(16)


def add_fp32(sum_bits, addend_bits):
    """IEEE binary32 addition, every NaN result replaced by 0x7FC00000."""
    a = np.asarray(sum_bits, dtype=np.uint32).view(np.float32)
    b = np.asarray(addend_bits, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        result = (a + b).astype(np.float32)
    bits = result.view(np.uint32).copy()
    bits[np.isnan(result)] = CANONICAL_NAN32
    return bits


def narrow(fp32_bits):
    """FP32 to BF16 by round to nearest even; a NaN becomes 0x7FC0."""
    bits = np.asarray(fp32_bits, dtype=np.uint32).astype(np.uint64)
    is_nan = ((bits & 0x7F800000) == 0x7F800000) & ((bits & 0x007FFFFF) != 0)
    rounded = (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16
    rounded = np.where(is_nan, CANONICAL_NAN16, rounded & 0xFFFF)
    return rounded.astype(np.uint32)


def reduce_elements(values):
    """Sum a list of BF16 values in order from +0.0 and round the result."""
    acc = np.zeros(1, dtype=np.uint32)
    for value in values:
        acc = add_fp32(acc, widen([value]))
    return int(narrow(acc)[0])


# -----------------------------------------------------------------------------
# Payload generator shared with the testbench
# -----------------------------------------------------------------------------

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def payload(seed):
    """Eight beats of 16 finite BF16 values, magnitudes 2^-7 to 2^9."""
    state = seed & 0xFFFFFFFF
    if state == 0:
        state = 0x9E3779B9
    beats = []
    for _ in range(BEATS_PER_PACKET):
        elements = []
        for _ in range(ELEMENTS):
            state = xorshift32(state)
            sign = state >> 31
            exponent = 0x78 + ((state >> 8) & 0xF)
            mantissa = state & 0x7F
            elements.append((sign << 15) | (exponent << 7) | mantissa)
        beats.append(elements)
    return beats


def beat_hex(elements):
    """A beat as 64 hex digits, element 15 first."""
    return "".join("%04x" % (elements[e] & 0xFFFF) for e in reversed(range(ELEMENTS)))


# -----------------------------------------------------------------------------
# Tracker
# -----------------------------------------------------------------------------

class Completion:
    def __init__(self, ctx, status, chunk, n, p, beats):
        self.ctx = ctx
        self.status = status
        self.chunk = chunk
        self.n = n
        self.p = p
        self.beats = beats

    def descriptor(self, sequence):
        count = 8 * self.p if self.status == STATUS_DONE else 0
        return (self.chunk | (self.ctx << 24) | (self.status << 28) | ((self.n - 1) << 32)
                | ((self.p - 1) << 38) | (count << 40) | ((sequence & 0xFF) << 56))


class Context:
    def __init__(self):
        self.state = IDLE
        self.chunk = 0
        self.n = 1
        self.p = 1
        self.count = 0
        self.count_known = True
        self.bitmap = [0] * 4
        self.started = [False] * 4
        self.sums = np.zeros((32, ELEMENTS), dtype=np.uint32)


class Tracker:
    """Packet and chunk bookkeeping in arrival order, at the ports."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.arm_chunk = 0
        self.arm_size = 0
        self.command_status = 0
        self.completions = []
        self.open_packet = None
        self.after_error = False

    # Registers
    def write(self, offset, value):
        value &= 0xFFFFFFFF
        if offset == REG_ARM_CHUNK:
            self.arm_chunk = value & 0xFFFFFF
        elif offset == REG_ARM_SIZE:
            self.arm_size = value & 0x77F
        elif offset == REG_COMMAND:
            result = self.command(value & 0xF, (value >> 8) & 0x3)
            self.command_status = 0x100 | result
        elif offset in COUNTER_OFFSET.values():
            name = COUNTERS[(offset - REG_PKT_ACCEPTED) // 4]
            self.counters[name] = 0

    def read(self, offset):
        """Value and the mask of bits the specification defines."""
        if offset == REG_ID:
            return ID_VALUE, 0xFFFFFFFF
        if offset == REG_CONFIG:
            return CONFIG_VALUE, 0xFFFFFFFF
        if offset == REG_ARM_CHUNK:
            return self.arm_chunk, 0x00FFFFFF
        if offset == REG_ARM_SIZE:
            return self.arm_size, 0x0000077F
        if offset == REG_COMMAND:
            return 0, 0xFFFFFFFF
        if offset == REG_COMMAND_STATUS:
            return self.command_status, 0x00000107
        if offset in COUNTER_OFFSET.values():
            name = COUNTERS[(offset - REG_PKT_ACCEPTED) // 4]
            # Completion counters move when the DMA engine takes the descriptor
            if name in ("done", "aborted") and self.completions:
                return self.counters[name], 0
            return self.counters[name], 0xFFFFFFFF
        if REG_CTX_STATE <= offset < REG_CTX_STATE + 64:
            context = self.contexts[(offset - REG_CTX_STATE) // 4]
            if context.state == ARMED:
                return ARMED | (context.count << 8), 0x0001FF03
            # A reset or an accepted arm clears the count, and a done completion
            # leaves N x P. After an abort, packets in flight may still be counted.
            if context.state == IDLE and context.count_known:
                return IDLE | (context.count << 8), 0x0001FF03
            if context.state == IDLE:
                return IDLE, 0x00000003
            # Draining or posting: the value depends on egress timing
            return DRAINING, 0x00000000
        if REG_CTX_CHUNK <= offset < REG_CTX_CHUNK + 64:
            context = self.contexts[(offset - REG_CTX_CHUNK) // 4]
            value = context.chunk | ((context.n - 1) << 24) | ((context.p - 1) << 30)
            return value, (0xFFFFFFFF if context.state == ARMED else 0)
        return 0, 0xFFFFFFFF

    @staticmethod
    def mapped(offset):
        return (offset in (REG_ID, REG_CONFIG, REG_ARM_CHUNK, REG_ARM_SIZE, REG_COMMAND,
                           REG_COMMAND_STATUS)
                or REG_PKT_ACCEPTED <= offset <= REG_CPL_ABORTED
                or REG_CTX_STATE <= offset < REG_CTX_CHUNK + 64)

    # Commands
    def command(self, ctx, op):
        if op == 1:
            return self.arm(ctx)
        if op == 2:
            return self.abort(ctx)
        return RESULT_BAD_OP

    def arm(self, ctx):
        context = self.contexts[ctx]
        n = self.arm_size & 0x7F
        p = (self.arm_size >> 8) & 0x7
        if context.state != IDLE:
            return RESULT_BUSY
        for other in self.contexts:
            if other is not context and other.state == ARMED and other.chunk == self.arm_chunk:
                return RESULT_CHUNK_IN_USE
        if not (1 <= n <= 64 and 1 <= p <= 4):
            return RESULT_RANGE
        context.state = ARMED
        context.chunk = self.arm_chunk
        context.n = n
        context.p = p
        context.count = 0
        context.count_known = True
        context.bitmap = [0] * 4
        context.started = [False] * 4
        return RESULT_OK

    def abort(self, ctx, status=STATUS_ABORTED):
        context = self.contexts[ctx]
        if context.state != ARMED:
            return RESULT_NOT_ARMED
        # The rest of an open packet of this context is framed but summed
        # into no context, and it is not counted again
        if self.open_packet is not None and self.open_packet["ctx"] == ctx:
            self.open_packet["ctx"] = None
        self._complete(ctx, status)
        return RESULT_OK

    def _complete(self, ctx, status):
        context = self.contexts[ctx]
        beats = []
        if status == STATUS_DONE:
            rounded = narrow(context.sums[:8 * context.p].reshape(-1)).reshape(-1, ELEMENTS)
            beats = [[int(v) for v in row] for row in rounded]
        context.state = POSTING
        context.count_known = status == STATUS_DONE
        self.completions.append(Completion(ctx, status, context.chunk, context.n, context.p, beats))

    def post_all(self):
        """Every issued completion is accepted by the DMA engine."""
        for context in self.contexts:
            if context.state in (DRAINING, POSTING):
                context.state = IDLE
        for completion in self.completions:
            self.counters["done" if completion.status == STATUS_DONE else "aborted"] += 1
        posted = self.completions
        self.completions = []
        return posted

    def post_first(self):
        """The DMA engine accepts the oldest issued completion only."""
        completion = self.completions.pop(0)
        self.contexts[completion.ctx].state = IDLE
        self.counters["done" if completion.status == STATUS_DONE else "aborted"] += 1
        return completion

    def take_new_completions(self, since):
        return self.completions[since:]

    # Link beats
    def _match(self, chunk):
        for index, context in enumerate(self.contexts):
            if context.state == ARMED and context.chunk == chunk:
                return index
        return None

    def _length_error(self):
        packet = self.open_packet
        self.counters["malformed"] += 1
        if packet["ctx"] is not None:
            self.abort(packet["ctx"], STATUS_MALFORMED)
        self.open_packet = None
        self.after_error = True

    def beat(self, sop, eop, chunk, rank, slot, elements):
        if sop:
            if self.open_packet is not None:
                self._length_error()
            self.after_error = False
            self._header(chunk, rank, slot)
        elif self.open_packet is None:
            if not self.after_error:
                self.counters["malformed"] += 1
            return
        packet = self.open_packet
        index = packet["beats"]
        packet["beats"] += 1
        if packet["ctx"] is not None:
            context = self.contexts[packet["ctx"]]
            row = 8 * packet["slot"] + index
            if packet["first"]:
                context.sums[row] = add_fp32(np.zeros(ELEMENTS, dtype=np.uint32), widen(elements))
            else:
                context.sums[row] = add_fp32(context.sums[row], widen(elements))
        if packet["beats"] < BEATS_PER_PACKET:
            if eop:
                self._length_error()
            return
        if not eop:
            self._length_error()
            return
        self.open_packet = None
        if packet["ctx"] is not None:
            context = self.contexts[packet["ctx"]]
            context.count += 1
            if context.count == context.n * context.p:
                self._complete(packet["ctx"], STATUS_DONE)

    def _header(self, chunk, rank, slot):
        ctx = self._match(chunk)
        accepted = None
        first = False
        if ctx is None:
            self.counters["unmatched"] += 1
        else:
            context = self.contexts[ctx]
            if rank >= context.n or slot >= context.p:
                self.counters["range"] += 1
            elif context.bitmap[slot] >> rank & 1:
                self.counters["duplicate"] += 1
            else:
                self.counters["accepted"] += 1
                first = not context.started[slot]
                context.started[slot] = True
                context.bitmap[slot] |= 1 << rank
                accepted = ctx
        self.open_packet = {"ctx": accepted, "slot": slot, "beats": 0, "first": first}

    def packet(self, chunk, rank, slot, seed):
        beats = payload(seed)
        for index, elements in enumerate(beats):
            self.beat(index == 0, index == 7, chunk, rank, slot, elements)
        return beats

    # Link reset outcome known to the caller: the open packet is cut off
    def link_cut(self):
        if self.open_packet is not None and self.open_packet["ctx"] is not None:
            self.abort(self.open_packet["ctx"], STATUS_LINK_CUT)
        self.open_packet = None
        self.after_error = False
