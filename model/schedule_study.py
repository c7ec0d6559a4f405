"""Cycle-level study of the pass schedules against the bank arbiters.

Run as python3 -m model.schedule_study. Times are cycles at the window's ports.
"""

import random
import sys

from model import mapping as M

# window and decoder latencies (interface, section Window timing)
INGRESS_TO_WRITE = 3
EGRESS_AHEAD = 1
READ_TO_DECODER = 3
DECODER_LATENCY = 16
WRITEBACK_TO_BANK = 7
REQUEST_TO_ACCESS = 2
CREDITS = 4
PORTS = 8

# True checks the credit when a port takes a command instead of when it sends beat 0
CREDIT_AT_TAKE = False


class Pass:
    def __init__(self, block, row, number, mode, step_beat, eligible):
        self.block = block
        self.row = row
        self.number = number
        self.mode = mode
        self.step_beat = step_beat
        self.eligible = eligible
        self.issued = None
        self.port = None
        self.started = None
        self.reads = []
        self.writes = []
        self.sent = []
        self.left = None

    def read_pair(self, beat):
        return beat ^ (0 if self.row & 1 else 4)


class Study:
    def __init__(self, modes, passes, gap_chance=0.0, config_chance=0.0, seed=1, saturate=False):
        self.lost_at = []
        self.modes = modes
        self.passes = passes
        self.rng = random.Random(seed)
        self.gap_chance = gap_chance
        self.config_chance = config_chance
        self.saturate = saturate
        self.blocks = len(modes)

    # ingress timing: window-port cycle of every soft-value beat
    def make_ingress(self):
        times = []
        t = 10
        for block in range(self.blocks):
            row = []
            for beat in range(M.BLOCK_BEATS):
                while self.rng.random() < self.gap_chance or self.rng.random() < self.config_chance:
                    t += 1
                row.append(t)
                t += 1
            times.append(row)
        return times

    def touched_valid_modes(self, block, row, mode):
        modes = set()
        for k in range(16):
            b = block - M.codeword_age(mode, row, k)
            if b >= 0:
                modes.add(self.modes[b])
        return modes

    def make_entries(self, times):
        entries = []
        for interval in range(self.blocks):
            for step in range(M.SCHEDULE_STEPS):
                eligible = times[interval][4 * step]
                for e in range(M.SCHEDULE_ENTRIES):
                    for mode in (M.STAIRCASE, M.OFEC):
                        block = interval - M.schedule_age(mode, step, e)
                        row = M.schedule_row(mode, step, e)
                        number = M.schedule_pass(mode, step, e)
                        if block < 0 or self.modes[block] != mode or number > self.passes[block]:
                            continue
                        if self.touched_valid_modes(block, row, mode) != {mode}:
                            self.withheld += 1
                            continue
                        entries.append(Pass(block, row, number, mode, 64 * interval + 4 * step, eligible))
        if self.saturate:
            for p in entries:
                p.eligible = 0
        return entries

    def egress_read_cycle(self, times, block, beat):
        later = block + M.SLOTS
        if later >= self.blocks:
            return None
        return times[later][beat] + INGRESS_TO_WRITE - EGRESS_AHEAD

    def run(self):
        self.withheld = 0
        times = self.make_ingress()
        entries = self.make_entries(times)
        end = times[-1][-1] + 200

        # fixed bank users by access cycle
        ingress_at = {}
        egress_at = {}
        for block in range(self.blocks):
            for beat in range(M.BLOCK_BEATS):
                ingress_at[times[block][beat] + INGRESS_TO_WRITE] = beat % 8
                if block >= M.SLOTS:
                    egress_at[times[block][beat] + INGRESS_TO_WRITE - EGRESS_AHEAD] = beat % 8

        # beats accepted by each cycle, for the cutoff
        beat_at = {}
        flat = sorted(t for row in times for t in row)
        index = 0
        for t in range(end + 1):
            while index < len(flat) and flat[index] <= t:
                index += 1
            beat_at[t] = index

        busy = {}
        queue_full = [False] * PORTS
        queue = [None] * PORTS
        reading = [None] * PORTS
        read_beat = [0] * PORTS
        sending = [[] for _ in range(PORTS)]
        inside = [[] for _ in range(PORTS)]
        writeback = [[] for _ in range(PORTS)]
        output_free = [0] * PORTS
        start_seen = []
        done_seen = []
        pointer_read = [0] * 8
        pointer_write = [0] * 8
        last_port = PORTS - 1
        head = 0
        skipped = 0
        issued = []
        conflict_stall = 0
        late = 0
        lost_mid_read = 0
        lost_mid_write = 0
        credit_wait = 0

        def neighbours(p):
            return [(b, r) for b, r in M.neighbours(p.mode, p.block, p.row)] + [(p.block, p.row)]

        def start_ports(t):
            for port in range(PORTS):
                if queue[port] is None or reading[port] is not None:
                    continue
                p, arrive = queue[port]
                if arrive > t:
                    continue
                if CREDIT_AT_TAKE:
                    held = [q for q in inside[port] if q.left is None or q.left >= t]
                    if len(held) + sum(1 for q in sending[port] if not q.sent) >= CREDITS:
                        continue
                queue[port] = None
                p.started = t
                start_seen.append((port, t + 2))
                reading[port] = p
                read_beat[port] = 0
                sending[port].append(p)

        for t in range(end):
            # dispatcher sees pass_start and pass_done one cycle after the window registers them
            for port, when in start_seen:
                if when == t:
                    queue_full[port] = False
            start_seen = [(q, w) for q, w in start_seen if w > t]
            for key, when in done_seen:
                if when == t:
                    busy[key] -= 1
            done_seen = [(k, w) for k, w in done_seen if w > t]

            # dispatcher, at most one command a cycle, in schedule order
            while head < len(entries):
                p = entries[head]
                if p.eligible > t:
                    break
                beats_waited = beat_at[t] - beat_at.get(p.eligible, 0)
                if beats_waited > M.SKIP_CUTOFF_BEATS and not self.saturate:
                    skipped += 1
                    head += 1
                    continue
                if not self.saturate and any(busy.get(key, 0) for key in neighbours(p)):
                    conflict_stall += 1
                    break
                port = None
                for k in range(1, PORTS + 1):
                    candidate = (last_port + k) % PORTS
                    if not queue_full[candidate]:
                        port = candidate
                        break
                if port is None:
                    break
                last_port = port
                queue_full[port] = True
                p.issued = t
                p.port = port
                queue[port] = (p, t + 1)
                busy[(p.block, p.row)] = busy.get((p.block, p.row), 0) + 1
                issued.append(p)
                head += 1
                break

            # read arbitration, requests of cycle t access the bank in t + REQUEST_TO_ACCESS
            access = t + REQUEST_TO_ACCESS
            requests = {}
            for port in range(PORTS):
                p = reading[port]
                if p is None or p.started >= t:
                    continue
                requests.setdefault(p.read_pair(read_beat[port]), []).append(port)
            for pair, ports in requests.items():
                if egress_at.get(access) == pair:
                    for port in ports:
                        if read_beat[port] > 0:
                            self.lost_at.append(access)
                            if access > times[M.SLOTS][0] + INGRESS_TO_WRITE:
                                lost_mid_read += 1
                    continue
                continuing = [q for q in ports if read_beat[q] > 0]
                group = continuing if continuing else ports
                if len(continuing) > 1:
                    lost_mid_read += len(continuing) - 1
                winner = min(group, key=lambda q: (q - pointer_read[pair]) % PORTS)
                pointer_read[pair] = (winner + 1) % PORTS
                p = reading[winner]
                p.reads.append(access)
                read_beat[winner] += 1
                if read_beat[winner] == 8:
                    reading[winner] = None

            # a port takes its next command once the previous pass has issued its reads
            start_ports(t)

            # beats to the decoder, beat 0 only while fewer than CREDITS passes are inside
            for port in range(PORTS):
                inside[port] = [q for q in inside[port] if q.left is None or q.left >= t]
                if not sending[port]:
                    continue
                p = sending[port][0]
                b = len(p.sent)
                if b >= len(p.reads) or p.reads[b] + READ_TO_DECODER > t:
                    continue
                if p.sent and p.sent[-1] >= t:
                    continue
                if b == 0:
                    if len(inside[port]) >= CREDITS:
                        credit_wait += 1
                        continue
                    inside[port].append(p)
                p.sent.append(t)
                if b == 7:
                    sending[port].pop(0)
                    first_out = max(t + DECODER_LATENCY, output_free[port])
                    output_free[port] = first_out + 8
                    writeback[port].append([p, 0, first_out])

            # write arbitration, a port's write-backs in pass order
            requests = {}
            for port in range(PORTS):
                if not writeback[port]:
                    continue
                p, beat, ready = writeback[port][0]
                if ready + WRITEBACK_TO_BANK > access:
                    continue
                requests.setdefault(p.read_pair(beat), []).append(port)
            for pair, ports in requests.items():
                if ingress_at.get(access) == pair:
                    for port in ports:
                        if writeback[port][0][1] > 0:
                            lost_mid_write += 1
                    continue
                continuing = [q for q in ports if writeback[q][0][1] > 0]
                group = continuing if continuing else ports
                if len(continuing) > 1:
                    lost_mid_write += len(continuing) - 1
                winner = min(group, key=lambda q: (q - pointer_write[pair]) % PORTS)
                pointer_write[pair] = (winner + 1) % PORTS
                item = writeback[winner][0]
                p = item[0]
                p.writes.append(access)
                beat = item[1]
                if beat < 4:
                    age = M.oldest_age(p.mode)
                    for k in (2 * beat, 2 * beat + 1):
                        r = M.older_row(p.mode, p.row, k)
                        egress = self.egress_read_cycle(times, p.block - age, 4 * r + k // 2 % 4)
                        if egress is not None and access >= egress:
                            late += 1
                item[1] += 1
                item[2] = max(item[2] + 1, access - WRITEBACK_TO_BANK + 1)
                if item[1] == 8:
                    writeback[winner].pop(0)
                    p.left = access - WRITEBACK_TO_BANK
                    done_seen.append(((p.block, p.row), access + 1))
                    if writeback[winner]:
                        nxt = writeback[winner][0]
                        nxt[2] = max(nxt[2], access - WRITEBACK_TO_BANK + 1)
                        output_free[winner] = max(output_free[winner], nxt[2] + 8)

        done = [p for p in issued if len(p.writes) == 8]
        first = times[M.SLOTS][0]
        last = times[-M.SLOTS][0]
        if self.saturate:
            first = times[M.SLOTS][0]
            last = first + 1024
            steady = [p for p in done if first <= p.reads[0] < last]
        else:
            steady = [p for p in done if first <= p.issued < last]
        cycles = last - first
        result = {
            "passes": len(done),
            "skipped": skipped,
            "withheld": self.withheld,
            "late": late,
            "passes_per_cycle": len(steady) / cycles,
            "turnaround_max": max(p.writes[-1] - p.reads[0] for p in done),
            "turnaround_min": min(p.writes[-1] - p.reads[0] for p in done),
            "command_to_done_max": max(p.writes[-1] - p.issued for p in done),
            "eligible_to_done_max": max(p.writes[-1] - p.eligible for p in done),
            "lag_max": max(p.issued - p.eligible for p in done),
            "conflict_stalls": conflict_stall,
            "credit_waits": credit_wait,
            "lost_mid_read": lost_mid_read,
            "lost_mid_write": lost_mid_write,
            "per_port": [sum(1 for p in steady if p.port == q) for q in range(PORTS)],
            "steady_cycles": cycles,
            "first_egress": times[M.SLOTS][0] + INGRESS_TO_WRITE - EGRESS_AHEAD,
            "mid_read_losses_at": self.lost_at[:4],
        }
        return result


def scenarios():
    blocks = 48
    yield "staircase, full rate", Study([0] * blocks, [3] * blocks)
    yield "OFEC, full rate", Study([1] * blocks, [3] * blocks)
    mixed = [(b // 6) % 2 for b in range(blocks)]
    yield "mode change every 6 blocks", Study(mixed, [3] * blocks)
    yield "staircase, 10% gaps and 2% configuration beats", Study([0] * blocks, [3] * blocks, 0.1, 0.02, seed=3)
    yield "OFEC, 10% gaps and 2% configuration beats", Study([1] * blocks, [3] * blocks, 0.1, 0.02, seed=4)
    yield "staircase, capacity (every pass eligible, no conflict rule)", Study([0] * blocks, [3] * blocks, saturate=True)
    yield "OFEC, capacity (every pass eligible, no conflict rule)", Study([1] * blocks, [3] * blocks, saturate=True)


def main():
    global CREDIT_AT_TAKE
    failed = False
    for name, study in scenarios():
        r = study.run()
        print(f"{name}:")
        for key, value in r.items():
            print(f"  {key:22s} {value}")
        if "capacity" not in name:
            if r["skipped"] or r["late"] or r["lost_mid_read"] or r["lost_mid_write"]:
                if "gaps" not in name:
                    failed = True
            if r["eligible_to_done_max"] > 100:
                failed = True
    CREDIT_AT_TAKE = True
    for mode, name in ((M.STAIRCASE, "staircase"), (M.OFEC, "OFEC")):
        r = Study([mode] * 48, [3] * 48).run()
        print(f"{name}, full rate, credit checked when the command is taken: "
              f"{r['passes_per_cycle']:.3f} passes a cycle, {r['skipped']} skipped")
    CREDIT_AT_TAKE = False
    print("STUDY FAIL" if failed else "STUDY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
