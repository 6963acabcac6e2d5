import sys

SLOTS = 256
REQUESTERS = 64
OUTPUT_QUEUE_LINES = 4
DRAIN_CYCLES = 512

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x04
ADDRESS_STATUS = 0x08
ADDRESS_STREAM_MAP = 0x10
ADDRESS_COUNT_REQUESTS = 0x40
ADDRESS_COUNT_RELEASES = 0x44
ADDRESS_COUNT_FREE_SLOT = 0x48
ADDRESS_COUNT_DUPLICATE = 0x4C

STATUS_MAP_REFUSED = 1 << 0
STATUS_RETURN_TO_FREE_SLOT = 1 << 1
STATUS_DUPLICATE_SECTOR = 1 << 2

ACCEPTED = "accepted"
FREE_SLOT = "free_slot"
DUPLICATE = "duplicate"


BANK_OFFSET = (3, 2, 3, 1, 1, 1, 2, 0, 2, 0, 1, 0, 1, 1, 3, 3)


def bank_of(slot):
    return (slot & 3) ^ BANK_OFFSET[(slot >> 2) & 15] ^ ((slot >> 6) & 1)


def bank_word_of(slot):
    return slot >> 2


def header_word_of(slot):
    return slot >> 1


def header_of(requester, txn, bypass):
    return (int(bypass) << 31) | (requester << 25) | txn


class ModelError(Exception):
    pass


class Line:
    def __init__(self, index, slot, requester, txn, bypass_given, bypass, stream):
        self.index = index
        self.slot = slot
        self.requester = requester
        self.txn = txn
        self.bypass_given = bypass_given
        self.bypass = bypass
        self.stream = stream
        self.sectors = {}
        self.granted = False
        self.released = False

    def complete(self):
        return len(self.sectors) == 2

    def header(self):
        return header_of(self.requester, self.txn, self.bypass_given)


class RobModel:
    """Transaction-level model of allocation, stream map, bypass, release eligibility and order."""

    def __init__(self, num_streams=8):
        if not 6 <= num_streams <= 12:
            raise ValueError("NUM_STREAMS must lie in 6..12")
        self.num_streams = num_streams
        self.reset()

    # RESET

    def reset(self):
        self.stream_map = [0] * REQUESTERS
        self.bypass_enable = False
        self.status = 0
        self.count_requests = 0
        self.count_releases = 0
        self.count_free_slot = 0
        self.count_duplicate = 0
        self.lines = []
        self.core_reset()

    def core_reset(self):
        """State that rst_n and a memory BIST run both clear; registers and counters are kept."""
        self.pointer = 0
        self.owner = [None] * SLOTS
        self.output_queue = []
        for line in self.lines:
            if not line.released:
                line.released = True
                line.lost = True

    # REGISTERS

    def write_register(self, address, value):
        if address == ADDRESS_CONTROL:
            self.bypass_enable = bool(value & 1)
        elif address == ADDRESS_STATUS:
            self.status &= ~(value & 7)
        elif ADDRESS_STREAM_MAP <= address < ADDRESS_STREAM_MAP + 32 and address % 4 == 0:
            first = (address - ADDRESS_STREAM_MAP) // 4 * 8
            for field in range(8):
                stream = (value >> (4 * field)) & 0xF
                if stream < self.num_streams:
                    self.stream_map[first + field] = stream
                else:
                    self.status |= STATUS_MAP_REFUSED

    def read_register(self, address):
        if address == ADDRESS_ID:
            return 0x524F0100 | self.num_streams
        if address == ADDRESS_CONTROL:
            return int(self.bypass_enable)
        if address == ADDRESS_STATUS:
            return self.status | (self.occupancy() << 16)
        if ADDRESS_STREAM_MAP <= address < ADDRESS_STREAM_MAP + 32 and address % 4 == 0:
            first = (address - ADDRESS_STREAM_MAP) // 4 * 8
            return sum(self.stream_map[first + field] << (4 * field) for field in range(8))
        counters = {
            ADDRESS_COUNT_REQUESTS: self.count_requests,
            ADDRESS_COUNT_RELEASES: self.count_releases,
            ADDRESS_COUNT_FREE_SLOT: self.count_free_slot,
            ADDRESS_COUNT_DUPLICATE: self.count_duplicate,
        }
        return counters.get(address, 0) & 0xFFFFFFFF

    def occupancy(self):
        return sum(1 for line in self.owner if line is not None)

    # ALLOCATION

    def can_allocate(self):
        return self.owner[self.pointer] is None

    def allocate(self, requester, txn, bypass):
        if not self.can_allocate():
            raise ModelError("slot %d under the pointer is in use" % self.pointer)
        line = Line(len(self.lines), self.pointer, requester, txn, bool(bypass),
                    bool(bypass) and self.bypass_enable, self.stream_map[requester])
        self.lines.append(line)
        self.owner[self.pointer] = line
        self.pointer = (self.pointer + 1) % SLOTS
        self.count_requests += 1
        return line

    # RETURNS

    def accept_sectors(self, returns):
        """Check the sectors transferred in one cycle, port 0 first: a list of (slot, sector, data)."""
        outcomes = []
        taken = set()
        for slot, sector, data in returns:
            line = self.owner[slot]
            if line is None or line.granted:
                outcome = FREE_SLOT
                self.count_free_slot += 1
                self.status |= STATUS_RETURN_TO_FREE_SLOT
            elif sector in line.sectors or (slot, sector) in taken:
                outcome = DUPLICATE
                self.count_duplicate += 1
                self.status |= STATUS_DUPLICATE_SECTOR
            else:
                outcome = ACCEPTED
                line.sectors[sector] = data
                taken.add((slot, sector))
            outcomes.append(outcome)
        return outcomes

    # ORDERING

    def age_order(self):
        for offset in range(SLOTS):
            line = self.owner[(self.pointer + offset) % SLOTS]
            if line is not None:
                yield line

    def stream_oldest(self, stream):
        for line in self.age_order():
            if not line.bypass and not line.granted and line.stream == stream:
                return line
        return None

    def releasable(self, line):
        if line.granted or not line.complete():
            return False
        return line.bypass or self.stream_oldest(line.stream) is line

    def grant(self):
        """Grant the oldest releasable line if the output queue has room; return it or None."""
        if len(self.output_queue) >= OUTPUT_QUEUE_LINES:
            return None
        for line in self.age_order():
            if self.releasable(line):
                line.granted = True
                self.owner[line.slot] = None
                self.output_queue.append(line)
                return line
        return None

    def transfer(self):
        """Release the head of the output queue on the port; return it or None."""
        if not self.output_queue:
            return None
        line = self.output_queue.pop(0)
        line.released = True
        self.count_releases += 1
        return line

    def settle(self, release_ready):
        """Run grants, one per cycle, until nothing changes; with the port ready, lines leave as granted."""
        released = []
        granted = 0
        while True:
            while release_ready and self.output_queue:
                released.append(self.transfer())
            if self.grant() is None:
                break
            granted += 1
        return granted, released

    # TRACE CHECK

    def check_release(self, requester, txn, bypass, data=None):
        """Check a line seen on the release port against the rules; return the line."""
        for line in self.lines:
            if not line.released and line.txn == txn and line.requester == requester:
                break
        else:
            raise ModelError("release of txn 0x%x from requester %d matches no outstanding line" % (txn, requester))
        if line.bypass_given != bool(bypass):
            raise ModelError("txn 0x%x released with bypass %d" % (txn, bypass))
        if not line.complete():
            raise ModelError("txn 0x%x released before both sectors were accepted" % txn)
        if not line.bypass:
            for older in self.lines[:line.index]:
                if not older.released and not older.bypass and older.stream == line.stream:
                    raise ModelError("txn 0x%x overtook txn 0x%x in stream %d" % (txn, older.txn, line.stream))
        if data is not None and data != (line.sectors[1] << 256 | line.sectors[0]):
            raise ModelError("txn 0x%x released with other data" % txn)
        if line.granted and line in self.output_queue:
            self.output_queue.remove(line)
        if self.owner[line.slot] is line:
            self.owner[line.slot] = None
        line.granted = True
        line.released = True
        self.count_releases += 1
        return line


def check_trace(lines, num_streams=8):
    """Check the TRACE lines a bench run prints with +trace; return the number of releases checked.

    Formats (numbers in hex): TRACE REQ slot requester txn bypass, TRACE RET slot sector,
    TRACE DROP slot sector, TRACE REL requester txn bypass, TRACE MAP index value,
    TRACE CONTROL value, TRACE RESET, TRACE CORE_RESET.
    """
    model = RobModel(num_streams)
    releases = 0
    for number, text in enumerate(lines, 1):
        fields = text.split()
        if len(fields) < 2 or fields[0] != "TRACE":
            continue
        event = fields[1]
        values = [int(field, 16) for field in fields[2:]]
        try:
            if event == "REQ":
                slot, requester, txn, bypass = values
                if slot != model.pointer:
                    raise ModelError("request took slot 0x%x, pointer is 0x%x" % (slot, model.pointer))
                if not model.can_allocate():
                    line = model.owner[slot]
                    if not line.complete():
                        raise ModelError("slot 0x%x taken again before its line was complete" % slot)
                    model.owner[slot] = None
                model.allocate(requester, txn, bypass)
            elif event == "RET":
                slot, sector = values
                if model.accept_sectors([(slot, sector, None)]) != [ACCEPTED]:
                    raise ModelError("sector %d of slot 0x%x accepted against the rules" % (sector, slot))
            elif event == "DROP":
                slot, sector = values
                line = model.owner[slot]
                # A sector sent in its request's own cycle finds the slot free; a trace has no cycles to show it.
                if line is None or line.granted or sector in line.sectors:
                    model.accept_sectors([(slot, sector, None)])
            elif event == "REL":
                requester, txn, bypass = values
                model.check_release(requester, txn, bypass)
                releases += 1
            elif event == "MAP":
                index, value = values
                model.write_register(ADDRESS_STREAM_MAP + 4 * index, value)
            elif event == "CONTROL":
                model.write_register(ADDRESS_CONTROL, values[0])
            elif event == "RESET":
                model.reset()
            elif event == "CORE_RESET":
                model.core_reset()
        except ModelError as error:
            raise ModelError("line %d: %s" % (number, error))
    return releases


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: rob_model.py LOG [NUM_STREAMS]")
    with open(sys.argv[1]) as log:
        count = check_trace(log, int(sys.argv[2]) if len(sys.argv) == 3 else 8)
    print("trace consistent with the model, %d releases checked" % count)
