# Floralan-CCD release model

from dataclasses import dataclass, field

FRAME_MODULUS = 1 << 16
COUNTER_MODULUS = 1 << 16
SLOTS = 4
BEATS = 512
BEHIND_WINDOW = 8
DECODE_CYCLES = 2048
DEFAULT_TIMEOUT = 6400
DEC_CYCLES_PER_BEAT = 1450 / 350
ARRIVAL_DELAY = 4
CONSUME_DELAY = 40
DUPLICATE_FREE_DELAY = 8


@dataclass
class Transmission:
    link: str
    start: int
    frame: int
    beats: int = BEATS


@dataclass
class Release:
    cycle: int
    frame: int
    a_slot: int = None
    b_slot: int = None
    gap: bool = False

    @property
    def copies(self):
        return ("a" if self.a_slot is not None else "") + ("b" if self.b_slot is not None else "")


@dataclass
class Link:
    name: str
    slot_free_at: list
    slot_busy: list
    open_slot: int = None
    table: dict = field(default_factory=dict)


class ReleaseModel:
    slots = SLOTS
    behind_window = BEHIND_WINDOW

    def __init__(self, timeout=DEFAULT_TIMEOUT, phase=0):
        self.timeout = timeout
        self.phase = phase
        self.links = {name: Link(name, [0] * self.slots, [False] * self.slots) for name in "ab"}
        self.last_released = None
        self.last_release_cycle = None
        self.head = None
        self.head_since = 0
        self.releases = []
        self.counters = {name: 0 for name in ("released", "single", "duplicate", "gap")}
        for link in "ab":
            for name in ("frames", "short", "long", "overflow"):
                self.counters[f"{link}_{name}"] = 0

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) % COUNTER_MODULUS

    def forward(self, frame):
        return (frame - self.last_released - 1) % FRAME_MODULUS

    def behind(self, frame):
        return (self.last_released - frame) % FRAME_MODULUS

    # front end
    def free_slots(self, link, cycle):
        for slot in range(self.slots):
            if link.slot_busy[slot] and link.slot_free_at[slot] is not None and cycle >= link.slot_free_at[slot]:
                link.slot_busy[slot] = False

    def start_of_packet(self, link, cycle):
        if link.open_slot is not None:
            self.count(f"{link.name}_short")
            slot = link.open_slot
        else:
            self.free_slots(link, cycle)
            free = [s for s in range(self.slots) if not link.slot_busy[s]]
            if not free:
                self.count(f"{link.name}_overflow")
                return None
            slot = free[0]
            link.slot_busy[slot] = True
            link.slot_free_at[slot] = None
        link.open_slot = slot
        return slot

    # align
    def arrive(self, link, slot, frame, cycle):
        if self.last_released is None:
            self.last_released = (frame - 1) % FRAME_MODULUS
        same_link = frame in link.table.values()
        if self.behind(frame) < self.behind_window or same_link:
            self.count("duplicate")
            link.slot_free_at[slot] = cycle + DUPLICATE_FREE_DELAY
            return
        link.table[slot] = frame

    def find_head(self, cycle):
        waiting = [frame for link in self.links.values() for frame in link.table.values()]
        head = min(waiting, key=self.forward) if waiting else None
        if head != self.head:
            self.head = head
            self.head_since = cycle

    def holder(self, link, frame):
        for slot, waiting in link.table.items():
            if waiting == frame:
                return slot
        return None

    def try_release(self, cycle):
        if self.head is None:
            return
        if self.last_release_cycle is not None and cycle < self.last_release_cycle + DECODE_CYCLES:
            return
        if (cycle - self.phase) % 2:
            return
        a_slot = self.holder(self.links["a"], self.head)
        b_slot = self.holder(self.links["b"], self.head)
        paired = a_slot is not None and b_slot is not None
        other = self.links["b"] if b_slot is None else self.links["a"]
        skipped = bool(other.table)
        expired = cycle - self.head_since >= self.timeout
        if not (paired or skipped or expired):
            return

        # release the head and account for the frames skipped
        distance = self.forward(self.head)
        release = Release(cycle, self.head, a_slot, b_slot, distance != 0)
        self.releases.append(release)
        self.count("released")
        if not paired:
            self.count("single")
        self.count("gap", distance)
        self.last_released = self.head
        self.last_release_cycle = cycle
        for name, slot in (("a", a_slot), ("b", b_slot)):
            if slot is not None:
                link = self.links[name]
                del link.table[slot]
                link.slot_free_at[slot] = cycle + CONSUME_DELAY
        self.find_head(cycle)

    def check_script(self, transmissions):
        for name in "ab":
            items = sorted((t for t in transmissions if t.link == name), key=lambda t: t.start)
            for before, after in zip(items, items[1:]):
                busy = 1 if before.beats < BEATS else round(before.beats * DEC_CYCLES_PER_BEAT)
                if after.start < before.start + busy:
                    raise ValueError(f"link {name} starts frame {after.frame} before frame {before.frame} ends")

    def run(self, transmissions, until=None):
        self.check_script(transmissions)

        # turn the link scripts into dated events
        events = []
        for index, item in enumerate(transmissions):
            events.append((item.start, 0, index, "sop", item))
        events.sort(key=lambda e: e[:3])
        end = max((e[0] for e in events), default=0)
        end = until if until is not None else end + 4 * DECODE_CYCLES + self.timeout + 2 * BEATS * 5
        pending = list(events)
        arrivals = []

        for cycle in range(end + 1):
            # release first, then handle the arrivals of the cycle
            self.try_release(cycle)

            while pending and pending[0][0] == cycle:
                _, _, _, kind, item = pending.pop(0)
                link = self.links[item.link]
                if kind == "sop":
                    slot = self.start_of_packet(link, cycle)
                    if slot is None:
                        continue
                    if item.beats >= BEATS:
                        finish = cycle + round(BEATS * DEC_CYCLES_PER_BEAT)
                        pending.append((finish, 1, item.link == "b", "complete", item))
                        pending.sort(key=lambda e: e[:3])
                elif kind == "complete" and link.open_slot is not None:
                    slot = link.open_slot
                    link.open_slot = None
                    self.count(f"{link.name}_frames")
                    if item.beats > BEATS:
                        self.count(f"{link.name}_long")
                    arrivals.append((cycle + ARRIVAL_DELAY, item.link, slot, item.frame))

            ready = sorted(a for a in arrivals if a[0] == cycle)
            for _, name, slot, frame in ready:
                self.arrive(self.links[name], slot, frame, cycle)
            arrivals = [a for a in arrivals if a[0] != cycle]
            if ready:
                self.find_head(cycle)
        return self.releases


def describe(releases, counters):
    lines = [f"  cycle {r.cycle:>6}  frame {r.frame:>5}  copies {r.copies:<2}  gap {int(r.gap)}" for r in releases]
    lines.append("  " + ", ".join(f"{k} {v}" for k, v in counters.items()))
    return "\n".join(lines)


def main():
    period = round(BEATS * DEC_CYCLES_PER_BEAT) + 20
    script = [Transmission("a", period * n, 65533 + n) for n in range(6)]
    script += [Transmission("b", period * n + 300, (65533 + n) % FRAME_MODULUS) for n in range(6) if n != 2]
    model = ReleaseModel()
    releases = model.run([Transmission(t.link, t.start, t.frame % FRAME_MODULUS, t.beats) for t in script])
    print("wrap with a lost copy on link B")
    print(describe(releases, model.counters))


if __name__ == "__main__":
    main()
