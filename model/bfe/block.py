# Block-level model

from . import eigen
from . import front
from . import imaging

NUM_BINS = 15
NUM_MICS = 16
MAX_WIDTH = 160
MAX_HEIGHT = 120

ID_VALUE = 0x4246_0002
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_EVENTS = 0x00C
ADDR_SNAPSHOTS = 0x010
ADDR_SWEEPS = 0x014
ADDR_NU = 0x018
ADDR_MAP_SIZE = 0x01C
ADDR_GRID_ORIGIN = 0x020
ADDR_GRID_STEP = 0x024
ADDR_DROPS = 0x028
ADDR_EIG_INFO = 0x02C
ADDR_MAX_PIVOT = 0x030
ADDR_MAP_COUNT = 0x034
ADDR_WAVENUMBER = 0x040
ADDR_MIC_POS = 0x080
ADDR_EIGENVALUE = 0x0C0

EVENT_EIG_DONE = 1 << 3
EVENT_MAP_DONE = 1 << 4

RESET_VALUES = {
    ADDR_CTRL: 0x1,
    ADDR_SNAPSHOTS: 16,
    ADDR_SWEEPS: 6,
    ADDR_NU: 1,
    ADDR_MAP_SIZE: 0x0078_00A0,
    ADDR_GRID_ORIGIN: 0,
    ADDR_GRID_STEP: 0,
}
RW_MASKS = {
    ADDR_CTRL: 0x1,
    ADDR_SNAPSHOTS: 0x3FF,
    ADDR_SWEEPS: 0xF,
    ADDR_NU: 0xFF,
    ADDR_MAP_SIZE: 0x00FF_00FF,
    ADDR_GRID_ORIGIN: 0xFFFF_FFFF,
    ADDR_GRID_STEP: 0xFFFF_FFFF,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


class Block:

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.wavenumber = [0] * NUM_BINS
        self.mic_pos = [0] * NUM_MICS
        self.framer = front.Framer()
        self.accumulator = front.Accumulator()
        self.events = 0
        self.eig_info = 0
        self.eigenvalues = [0] * NUM_MICS
        self.map_count = 0

    # Effective configuration
    def hold(self):
        return self.registers[ADDR_CTRL] & 1

    def snapshots(self):
        return clamp(self.registers[ADDR_SNAPSHOTS], 1, 1023)

    def context(self, bin, shift):
        size = self.registers[ADDR_MAP_SIZE]
        origin = self.registers[ADDR_GRID_ORIGIN]
        step = self.registers[ADDR_GRID_STEP]
        return {
            "bin": bin,
            "shift": shift,
            "nu": clamp(self.registers[ADDR_NU], 1, 255),
            "sweeps": clamp(self.registers[ADDR_SWEEPS], 1, 15),
            "width": clamp(size & 0xFF, 1, MAX_WIDTH),
            "height": clamp((size >> 16) & 0xFF, 1, MAX_HEIGHT),
            "u0": signed(origin, 16),
            "v0": signed(origin >> 16, 16),
            "du": signed(step, 16),
            "dv": signed(step >> 16, 16),
            "wavenumber": self.wavenumber[bin],
        }

    # Register access, returns the error flag
    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFF_FFFF
        if address in RW_MASKS:
            self.registers[address] = data & RW_MASKS[address]
            return False
        if address == ADDR_EVENTS:
            self.events &= ~data
            return False
        if address == ADDR_DROPS:
            self.framer.drop_words = 0
            self.accumulator.drop_snapshots = 0
            return False
        if ADDR_WAVENUMBER <= address < ADDR_WAVENUMBER + 4 * NUM_BINS:
            self.wavenumber[(address - ADDR_WAVENUMBER) // 4] = data & 0xFFFF
            return False
        if ADDR_MIC_POS <= address < ADDR_MIC_POS + 4 * NUM_MICS:
            self.mic_pos[(address - ADDR_MIC_POS) // 4] = data
            return False
        return not self.readable(address)

    def readable(self, address):
        fixed = (ADDR_ID, ADDR_STATUS, ADDR_EVENTS, ADDR_DROPS, ADDR_EIG_INFO, ADDR_MAX_PIVOT, ADDR_MAP_COUNT)
        if address in RW_MASKS or address in fixed:
            return True
        if ADDR_WAVENUMBER <= address < ADDR_WAVENUMBER + 4 * NUM_BINS:
            return True
        return ADDR_MIC_POS <= address < ADDR_EIGENVALUE + 4 * NUM_MICS

    # Return (data, error); the model is always idle between bins, and MAX_PIVOT is not modelled
    def read(self, address):
        address &= 0xFFC
        if not self.readable(address):
            return 0, True
        if address in RW_MASKS:
            return self.registers[address], False
        if ADDR_WAVENUMBER <= address < ADDR_WAVENUMBER + 4 * NUM_BINS:
            return self.wavenumber[(address - ADDR_WAVENUMBER) // 4], False
        if ADDR_MIC_POS <= address < ADDR_MIC_POS + 4 * NUM_MICS:
            return self.mic_pos[(address - ADDR_MIC_POS) // 4], False
        if address >= ADDR_EIGENVALUE:
            return self.eigenvalues[(address - ADDR_EIGENVALUE) // 4] & 0xFFFF_FFFF, False
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_STATUS: 1 | (self.hold() << 1),
            ADDR_EVENTS: self.events,
            ADDR_DROPS: (self.accumulator.drop_snapshots << 16) | self.framer.drop_words,
            ADDR_EIG_INFO: self.eig_info,
            ADDR_MAX_PIVOT: 0,
            ADDR_MAP_COUNT: self.map_count & 0xFFFF_FFFF,
        }
        return values[address], False

    def positions(self):
        return [(signed(word, 16), signed(word >> 16, 16)) for word in self.mic_pos]

    # Take one accepted spectrum word
    def spectrum(self, bin, data):
        tag15 = self.framer.tag15_events
        short = self.framer.short_events
        cap = self.accumulator.cap_events
        snapshot = self.framer.push(bin & 0xF, data & ((1 << 36) - 1))
        if snapshot is not None:
            self.accumulator.add_snapshot(*snapshot)
        self.events |= int(self.framer.tag15_events != tag15)
        self.events |= int(self.framer.short_events != short) << 1
        self.events |= int(self.accumulator.cap_events != cap) << 2

    # Harvest, solve and image the next bin, or return None
    def step(self):
        if self.hold():
            return None
        bin = self.accumulator.choose(self.snapshots())
        if bin is None:
            return None

        words = self.accumulator.harvest(bin)
        shift, matrix = eigen.harvest(words)
        ctx = self.context(bin, shift)
        eigenvalues, vectors, final = eigen.solve(matrix, ctx["sweeps"])
        self.eigenvalues = list(eigenvalues)
        self.eig_info = bin | ((shift & 0x3F) << 8) | (1 << 16)
        self.events |= EVENT_EIG_DONE

        map_words = imaging.bin_map(eigenvalues, vectors, ctx, self.positions(), self.lanes)
        self.map_count += 1
        self.events |= EVENT_MAP_DONE
        return {
            "bin": bin,
            "shift": shift,
            "eigenvalues": list(eigenvalues),
            "vectors": vectors,
            "matrix": final,
            "map": [signed(word, 32) for word in map_words],
            "ctx": ctx,
        }

    def run(self):
        results = []
        while True:
            result = self.step()
            if result is None:
                return results
            results.append(result)


# Scenario of the vectors: writes under HOLD, every spectrum word, then HOLD cleared
def simulate(writes, spectra, lanes=2):
    block = Block(lanes)
    for address, data in writes:
        block.write(address, data)
    for bin, data in spectra:
        block.spectrum(bin, data)
    block.write(ADDR_CTRL, 0)
    return block, block.run()
