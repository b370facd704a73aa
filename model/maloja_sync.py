"""Bit-exact model of the whole block at the symbol port, composed slot by slot from the unit models."""

from timing_loop import TimingLoop
from frame_sync import FrameSync
from carrier import CarrierLoop, FrequencyEstimator
from pilot_phase import PilotPhase

# register addresses
ID = 0x000
SOFT_RESET = 0x004
CLOCK_STOP = 0x008
CLOCK_STATUS = 0x00C
FRAME_CONFIG = 0x010
SCRAMBLING = 0x014
TIMING_GAIN = 0x018
CARRIER_GAIN = 0x01C
SOF_THRESHOLD = 0x020
SYNC_CONFIG = 0x024
FREQ_AVERAGE = 0x028
INPUT_CONFIG = 0x02C
OUTPUT_CONFIG = 0x030
STATUS = 0x034
STICKY = 0x038
APPLIED_FRAME = 0x03C
FRAME_COUNT = 0x040
FREQUENCY = 0x044

RESET_VALUES = {
    FRAME_CONFIG: 0,
    SCRAMBLING: 0,
    TIMING_GAIN: 0x00A04,
    CARRIER_GAIN: 0x00A06,
    SOF_THRESHOLD: 320,
    SYNC_CONFIG: 0x00302,
    FREQ_AVERAGE: 16,
    INPUT_CONFIG: 0,
    OUTPUT_CONFIG: 0,
}

CCLK_REGISTERS = (FRAME_CONFIG, SCRAMBLING, TIMING_GAIN, CARRIER_GAIN, SOF_THRESHOLD,
                  SYNC_CONFIG, FREQ_AVERAGE)

SYMBOL_WIDTH = 10

# must equal the LAGS parameter that the top level gives the frequency estimator
LAGS = 8


def frame_fields(shadow):
    frame_config = shadow[FRAME_CONFIG]
    sync_config = shadow[SYNC_CONFIG]
    return {
        "cfg_modulation": frame_config & 3,
        "cfg_short": (frame_config >> 2) & 1,
        "cfg_pilots": (frame_config >> 3) & 1,
        "cfg_scrambling": shadow[SCRAMBLING] & 0x3FFFF,
        "cfg_sof_threshold": shadow[SOF_THRESHOLD] & 0xFFFF,
        "cfg_verify_count": sync_config & 0xF,
        "cfg_miss_limit": (sync_config >> 8) & 0xF,
    }


def gain_fields(value):
    return {"cfg_kp_shift": value & 0xF, "cfg_ki_shift": (value >> 8) & 0xF}


def output_word(symbol):
    """22-bit symbol port word {pilot, sof, q[9:0], i[9:0]}."""
    i, q, sof, pilot = symbol
    mask = (1 << SYMBOL_WIDTH) - 1
    return (pilot << 21) | (sof << 20) | ((q & mask) << SYMBOL_WIDTH) | (i & mask)


def capture(value, invert):
    """Sample capture with optional spectral inversion; -128 negates to +127."""
    if not invert:
        return value
    return min(-value, 127)


class MalojaSync:
    """The core from reset, with the registers written before the first sample.

    writes is a list of (address, data) pairs applied in order. changes is a list of
    (slot, address, data): the CCLK shadow takes the new value at the start of that slot,
    as when a posted write lands there.
    """

    def __init__(self, writes=(), changes=(), lags=LAGS):
        self.registers = dict(RESET_VALUES)
        for address, data in writes:
            if address in self.registers:
                self.registers[address] = data & 0xFFFFFFFF
        self.changes = sorted(changes)
        self.lags = lags

        self.slot_count = 0
        self.output_slots = []
        self.trace = None

    def run(self, samples, trace=False):
        """Return the list of (i, q, sof, pilot) at the symbol port for the sample list.

        samples holds (i, q) pairs. With trace, every slot's unit outputs are kept in
        self.trace as a list of (tl, fs, cl, fe, pp, head) tuples, where head is the index
        of the slot's first head sample.
        """
        timing = TimingLoop()
        frame = FrameSync()
        carrier = CarrierLoop()
        estimator = FrequencyEstimator(lags=self.lags)
        pilot = PilotPhase()

        invert = self.registers[INPUT_CONFIG] & 1
        skip_pilots = self.registers[OUTPUT_CONFIG] & 1
        in_phase = [capture(int(sample[0]), 0) for sample in samples]
        quadrature = [capture(int(sample[1]), invert) for sample in samples]

        # applied copy starts at the reset values; the shadow holds the landed writes
        shadow = dict(self.registers)
        applied = dict(RESET_VALUES)
        shadow_frame = frame_fields(shadow)
        timing_config = gain_fields(applied[TIMING_GAIN])
        carrier_config = gain_fields(applied[CARRIER_GAIN])
        fields = applied[FREQ_AVERAGE] & 0xFF

        tl_i = tl_q = 0
        fs_i = fs_q = fs_flags = 0
        cfg_apply = int(frame.cfg_apply)
        cl_i = cl_q = cl_flags = 0
        fe_correction = fe_strobe = 0
        pp_step = pp_step_strobe = pp_step_header = 0
        restart_search = 0

        changes = list(self.changes)
        next_change = changes[0][0] if changes else -1
        symbols = []
        output_slots = []
        slots = [] if trace else None

        count = len(in_phase)
        head = 0
        slot = 0
        while count - head >= 3:
            # posted writes landing in this slot
            while slot == next_change:
                _, address, data = changes.pop(0)
                if address in shadow:
                    shadow[address] = data & 0xFFFFFFFF
                    shadow_frame = frame_fields(shadow)
                next_change = changes[0][0] if changes else -1

            tl = timing.step(head_i0=in_phase[head], head_q0=quadrature[head],
                             head_i1=in_phase[head + 1], head_q1=quadrature[head + 1],
                             head_i2=in_phase[head + 2], head_q2=quadrature[head + 2],
                             **timing_config)
            head += tl["consume"]

            fs = frame.step(tl_i=tl_i, tl_q=tl_q, restart_search=restart_search, **shadow_frame)
            cl = carrier.step(fs_i=fs_i, fs_q=fs_q, fs_flags=fs_flags,
                              fe_correction=fe_correction, fe_strobe=fe_strobe,
                              pp_step=pp_step, pp_step_strobe=pp_step_strobe,
                              pp_step_header=pp_step_header, **carrier_config)
            fe = estimator.step(cl_i=cl_i, cl_q=cl_q, cl_flags=cl_flags, cfg_fields=fields)
            pp = pilot.step(cl_i=cl_i, cl_q=cl_q, cl_flags=cl_flags,
                            cfg_modulation=shadow_frame["cfg_modulation"], cfg_apply=cfg_apply)

            if cfg_apply:
                applied = dict(shadow)
                timing_config = gain_fields(applied[TIMING_GAIN])
                carrier_config = gain_fields(applied[CARRIER_GAIN])
                fields = applied[FREQ_AVERAGE] & 0xFF

            if pp["pp_valid"] and not (skip_pilots and pp["pp_pilot"]):
                symbols.append((pp["pp_i"], pp["pp_q"], pp["pp_sof"], pp["pp_pilot"]))
                output_slots.append(slot)

            if trace:
                slots.append((tl, fs, cl, fe, pp, head - tl["consume"]))

            tl_i = tl["tl_i"]
            tl_q = tl["tl_q"]
            fs_i = fs["fs_i"]
            fs_q = fs["fs_q"]
            fs_flags = fs["fs_flags"]
            cfg_apply = fs["cfg_apply"]
            cl_i = cl["cl_i"]
            cl_q = cl["cl_q"]
            cl_flags = cl["cl_flags"]
            fe_correction = fe["fe_correction"]
            fe_strobe = fe["fe_strobe"]
            pp_step = pp["pp_step"]
            pp_step_strobe = pp["pp_step_strobe"]
            pp_step_header = pp["pp_step_header"]
            slot += 1

        self.slot_count = slot
        self.samples_used = head
        self.output_slots = output_slots
        self.trace = slots
        return symbols


def run(samples, writes=(), changes=(), trace=False):
    model = MalojaSync(writes, changes)
    symbols = model.run(samples, trace)
    return symbols, model


def run_with_writes_after(samples, writes, count, run_writes, earliest=2, latest=400):
    """Output when run_writes are made once count symbols have left the symbol port.

    A CCLK setting applies at the next frame start, so the output must be the same for
    every landing slot from earliest to latest slots after the one that produced symbol
    count. Both ends of that range are run and compared. Returns the symbols and the
    index of the first symbol that differs from the run without the writes.
    """
    plain, model = run(samples, writes)
    if len(plain) <= count:
        raise ValueError("only %d output symbols, the writes follow symbol %d" % (len(plain), count))
    slot = model.output_slots[count]
    results = []
    for landing in (slot + earliest, slot + latest):
        changes = [(landing, address, data) for address, data in run_writes]
        symbols, _ = run(samples, writes, changes)
        results.append(symbols)
    if results[0] != results[1]:
        raise ValueError("the output depends on the slot at which the writes land")
    changed = [index for index, (a, b) in enumerate(zip(plain, results[0])) if a != b]
    if not changed and len(plain) == len(results[0]):
        raise ValueError("the writes leave the output unchanged")
    first = changed[0] if changed else min(len(plain), len(results[0]))
    if first <= count:
        raise ValueError("the output changes before the writes are made")
    return results[0], first
