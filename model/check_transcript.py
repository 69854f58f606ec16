#!/usr/bin/env python3
# =============================================================================
# check_transcript.py : replay a testbench transcript through the model
# =============================================================================
"""Check a testbench transcript against the reference model.

Usage: check_transcript.py LOG [LOG ...]

Only lines that begin with 'TX ' are read, and every one of them must parse.
Exit status 0 means that every transcript in every log passed.
"""

import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import femc_ref as ref  # noqa: E402

# counters compared exactly, and those held to the model's figure as a floor
EXACT_COUNTERS = ("PLAIN", "SYNC", "FETCH_ADD", "ERROR", "NACK",
                  "ECC_CORRECTED", "ECC_UNCORRECTABLE")
FLOOR_COUNTERS = ("PARK", "WAIT_HIGH")


class TranscriptError(Exception):
    pass


class Replay:
    def __init__(self, name, wait_entries):
        self.name = name
        self.model = ref.Controller(wait_entries=wait_entries)
        self.order = "fixed"
        self.failures = []
        self.notes = []
        self.pending = defaultdict(deque)
        self.by_serial = {}
        self.expected = {}
        self.answered = 0
        self.requests = 0
        self.modelled = 0
        self.compared = 0
        self.tainted_keys = set()
        self.tainted_banks = set()

    def fail(self, cycle, text):
        self.failures.append(f"cycle {cycle}: {text}")

    # ---- events --------------------------------------------------------

    def request(self, cycle, port, tag, opcode, address, data):
        self.requests += 1
        bank = ref.bank_of(address)
        key = ref.key_of(address)
        entry = {"cycle": cycle, "port": port, "tag": tag, "opcode": opcode,
                 "address": address, "bank": bank, "key": key,
                 "serial": None, "lost": False}
        if self.order == "fixed" and (bank, key) not in self.tainted_keys:
            request = self.model.submit(port, tag, opcode, address, data)
            entry["serial"] = request.serial
            self.by_serial[request.serial] = entry
            self.modelled += 1
            self.collect()
        else:
            self.tainted_keys.add((bank, key))
            self.tainted_banks.add(bank)
        self.pending[(port, tag)].append(entry)

    def collect(self):
        for response in self.model.take_responses():
            self.expected[response.serial] = response

    def response(self, cycle, port, tag, opcode, status, data):
        queue = self.pending.get((port, tag))
        while queue and queue[0]["lost"]:
            queue.popleft()
        if not queue:
            self.fail(cycle, f"response on port {port} for tag {tag:#06x} "
                             "with no request outstanding")
            return
        entry = queue.popleft()
        self.answered += 1
        if opcode != entry["opcode"]:
            self.fail(cycle, f"port {port} tag {tag:#06x}: opcode {opcode}, "
                             f"request had {entry['opcode']}")
        serial = entry["serial"]
        if serial is None:
            if entry["opcode"] > ref.STORE_EMPTY or entry["address"] & 7:
                if status != ref.ERROR or data != 0:
                    self.fail(cycle, f"port {port} tag {tag:#06x}: bad request "
                                     f"answered with status {status}")
            return
        expected = self.expected.pop(serial, None)
        if expected is None:
            self.fail(cycle, f"port {port} tag {tag:#06x}: answered while the "
                             "model still holds the request")
            return
        self.compared += 1
        seen = (port, tag, opcode, status, data)
        if seen != expected.fields():
            self.fail(cycle, f"port {port} tag {tag:#06x} "
                             f"{ref.OPCODE_NAMES[opcode] if opcode < 7 else opcode}"
                             f" key {entry['key']:#x} bank {entry['bank']}: "
                             f"status {status} data {data:#018x}, model gives "
                             f"status {expected.status} "
                             f"data {expected.data:#018x}")

    def inject(self, cycle, bank, key, mask, mode):
        if mode == "return":
            self.model.inject_return(bank, key, mask)
        elif mode == "stored":
            self.model.corrupt_stored(bank, key, mask)
        else:
            raise TranscriptError(f"unknown injection mode '{mode}'")

    def reset(self, cycle, domain):
        if domain == "fabric":
            self.model.fabric_reset()
            return
        if domain != "core":
            raise TranscriptError(f"unknown reset domain '{domain}'")
        self.model.core_reset()
        self.expected.clear()
        for queue in self.pending.values():
            for entry in queue:
                entry["lost"] = True
        self.notes.append(f"core reset at cycle {cycle}: outstanding requests "
                          "may go unanswered")

    def write(self, cycle, offset, value):
        if offset == 0x004:
            self.model.write_ctrl(value)

    def register(self, cycle, offset, value):
        if self.order != "fixed":
            return
        expected = self.model.registers()
        if offset < 0x100:
            if offset in expected and offset >= 0x008 and self.tainted_banks:
                return
            want = expected.get(offset, 0)
            if value != want:
                self.fail(cycle, f"register {offset:#05x} reads {value:#x}, "
                                 f"model gives {want:#x}")
            return
        bank = (offset - 0x100) // 0x40
        index = ((offset - 0x100) % 0x40) // 4
        if bank >= ref.BANKS or index >= len(ref.COUNTER_NAMES):
            return
        if bank in self.tainted_banks:
            return
        name = ref.COUNTER_NAMES[index]
        want = expected[offset]
        if name in EXACT_COUNTERS and value != want:
            self.fail(cycle, f"bank {bank} counter {name} reads {value}, "
                             f"model gives {want}")
        elif name in FLOOR_COUNTERS and value < want:
            self.fail(cycle, f"bank {bank} counter {name} reads {value}, "
                             f"model gives at least {want}")

    def finish(self, cycle):
        for queue in self.pending.values():
            for entry in queue:
                if not entry["lost"]:
                    self.fail(cycle, f"port {entry['port']} tag "
                                     f"{entry['tag']:#06x} (request at cycle "
                                     f"{entry['cycle']}) never answered")
        for serial, response in self.expected.items():
            entry = self.by_serial.get(serial)
            if entry is not None and not entry["lost"]:
                self.fail(cycle, f"model answers port {response.port} tag "
                                 f"{response.tag:#06x}, which saw no response")


# -----------------------------------------------------------------------------
# Parsing
# -----------------------------------------------------------------------------

def number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text)


def check_log(path):
    replays = []
    current = None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("TX "):
            continue
        words = line.split()
        where = f"{path}:{line_number}"
        try:
            kind = words[1]
            if kind == "BEGIN":
                options = dict(w.split("=", 1) for w in words[3:])
                current = Replay(words[2], number(options["wait_entries"]))
                replays.append(current)
                continue
            if current is None:
                raise TranscriptError("line before TX BEGIN")
            cycle = number(words[2])
            if kind == "PHASE":
                if words[3] not in ("fixed", "free"):
                    raise TranscriptError(f"phase order '{words[3]}'")
                current.order = words[3]
            elif kind == "REQ":
                if len(words) != 8:
                    raise TranscriptError("REQ needs 6 fields")
                current.request(cycle, *(number(w) for w in words[3:8]))
            elif kind == "RSP":
                if len(words) != 8:
                    raise TranscriptError("RSP needs 6 fields")
                current.response(cycle, *(number(w) for w in words[3:8]))
            elif kind == "INJECT":
                current.inject(cycle, number(words[3]), number(words[4]),
                               number(words[5]), words[6])
            elif kind == "RESET":
                current.reset(cycle, words[3])
            elif kind == "WRITE":
                current.write(cycle, number(words[3]), number(words[4]))
            elif kind == "REG":
                current.register(cycle, number(words[3]), number(words[4]))
            elif kind == "END":
                current.finish(cycle)
                current.ended = True
                current = None
            else:
                raise TranscriptError(f"unknown record '{kind}'")
        except (IndexError, ValueError, KeyError, TranscriptError,
                ref.ModelError) as problem:
            raise TranscriptError(f"{where}: {problem}: {line}") from None
    if current is not None:
        raise TranscriptError(f"{path}: transcript '{current.name}' has no "
                              "TX END")
    if not replays:
        raise TranscriptError(f"{path}: no transcript")
    return replays


def main(paths):
    if not paths:
        print(__doc__.strip())
        return 2
    failed = False
    for path in paths:
        try:
            replays = check_log(path)
        except (OSError, TranscriptError) as problem:
            print(f"TRANSCRIPT FAIL {problem}")
            failed = True
            continue
        for replay in replays:
            for note in replay.notes:
                print(f"note: {replay.name}: {note}")
            for failure in replay.failures[:20]:
                print(f"  {replay.name}: {failure}")
            verdict = "FAIL" if replay.failures else "PASS"
            failed |= bool(replay.failures)
            print(f"TRANSCRIPT {verdict} {replay.name}: {replay.requests} "
                  f"requests, {replay.answered} answered, {replay.compared} of "
                  f"{replay.modelled} compared with the model, "
                  f"{len(replay.failures)} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
