#!/usr/bin/env python3
import argparse
import pathlib
import random
import zlib

# LOG AND FLIT LAYOUTS, MOST SIGNIFICANT FIELD FIRST

REQ_RECORD = [
    ("kind", 2), ("seq", 32), ("requester", 3), ("slot", 9), ("line", 42),
    ("opcode", 7), ("mem_attr", 4), ("tgt_id", 7), ("size", 3), ("order", 2),
    ("snp_attr", 1), ("likely_shared", 1), ("excl", 1), ("exp_comp_ack", 1),
    ("ns", 1), ("mpam", 11), ("pre_state", 3), ("post_state", 3), ("crc", 32),
    ("has_data", 1), ("zero", 90),
]

SNP_RECORD = [
    ("kind", 2), ("seq", 32), ("requester", 3), ("slot", 9), ("line", 42),
    ("snp_opcode", 5), ("with_data", 1), ("resp", 3), ("post_state", 3),
    ("post_sharers", 8), ("zero", 148),
]

DATA_RECORD = [("kind", 2), ("seq", 32), ("requester", 3), ("slot", 9), ("zero", 210)]

CTRL_RECORD = [("kind", 2), ("code", 4), ("zero", 250)]

REQ_FLIT = [
    ("mpam", 11), ("trace_tag", 1), ("tag_op", 2), ("exp_comp_ack", 1), ("excl", 1),
    ("lpid", 8), ("do_dwt", 1), ("snp_attr", 1), ("mem_attr", 4), ("pcrd_type", 4),
    ("order", 2), ("allow_retry", 1), ("likely_shared", 1), ("ns", 1), ("addr", 48),
    ("size", 3), ("opcode", 7), ("return_txn_id", 12), ("stash_nid_valid", 1),
    ("return_nid", 7), ("txn_id", 12), ("src_id", 7), ("tgt_id", 7), ("qos", 4),
]

# Expectation words read by the testbench, 512 bits each
EXP_REQ = [
    ("kind", 8), ("seq", 32), ("requester", 8), ("line", 48), ("prev_req", 16),
    ("prev_snp", 16), ("latency", 16), ("mode", 8), ("gap", 8), ("comp_resp", 8),
    ("dat_resp", 8), ("flags", 16), ("pcrd_type", 8), ("data_word", 16),
    ("segment", 8), ("flit", 152), ("hold", 8), ("zero", 128),
]

EXP_SNP = [
    ("kind", 8), ("seq", 32), ("requester", 8), ("line", 48), ("provoke", 16),
    ("delay", 16), ("snp_opcode", 8), ("with_data", 8), ("resp", 8), ("src_id", 8),
    ("flags", 8), ("home", 8), ("segment", 8), ("zero", 328),
]

EXP_PACE = [("kind", 8), ("word", 16), ("wait_sent", 16), ("wait_done", 16), ("delay", 16), ("zero", 440)]

EXP_SEG = [
    ("kind", 8), ("segment", 8), ("log_start", 16), ("log_end", 16), ("node_base", 8),
    ("snp_wait", 16), ("status_mask", 16), ("status_value", 16), ("req_count", 32),
    ("retire_count", 32), ("crc_count", 16), ("err_seq", 32), ("flags", 16),
    ("first_req", 16), ("req_total", 16), ("first_snp", 16), ("snp_total", 16), ("zero", 216),
]

EXP_KIND_REQ = 1
EXP_KIND_SNP = 2
EXP_KIND_PACE = 3
EXP_KIND_SEG = 4
EXP_KIND_END = 0xFF

NONE = 0xFFFF

# Request flags
F_RETRY = 1 << 0
F_GRANT_FIRST = 1 << 1
F_CORRUPT = 1 << 2
F_HAS_DATA = 1 << 3
F_WRITE = 1 << 4
F_READ_DATA = 1 << 5
F_COMP_ACK = 1 << 6
F_DATALESS = 1 << 7
F_COPYBACK = 1 << 8
F_PASS_DIRTY = 1 << 9
F_HOLD = 1 << 10
F_BLOCKED = 1 << 11
F_STARVED = 1 << 12
F_LATE_RETRY = 1 << 13

# Snoop flags
S_UNLOGGED = 1 << 0
S_IDLE = 1 << 1
S_TRIGGERED = 1 << 2
S_DRAIN = 1 << 3
S_MISSING = 1 << 4
S_FILTERED = 1 << 5
S_CROSSING = 1 << 6

# Segment flags
G_CHECK_COUNTS = 1 << 0
G_CHECK_ERR_SEQ = 1 << 1
G_INCOMPLETE = 1 << 2
G_LOG_ORDER = 1 << 3
G_DRAIN_DIVERGENCE = 1 << 4
G_HOME_FILTER = 1 << 5
G_MESH_RESET = 1 << 6

# STATUS bits
ST_ARMED = 1 << 0
ST_BUSY = 1 << 1
ST_DRAINING = 1 << 2
ST_DONE = 1 << 3
ST_DIVERGENCE = 1 << 4
ST_CRC_ERROR = 1 << 5
ST_SEQ_ERROR = 1 << 6
ST_CAPACITY_ERROR = 1 << 7
ERROR_BITS = ST_DIVERGENCE | ST_CRC_ERROR | ST_SEQ_ERROR | ST_CAPACITY_ERROR

# CODES
REC_CTRL, REC_REQ, REC_SNP, REC_DATA = 0, 1, 2, 3
CTRL_NOP, CTRL_END = 0, 1

I, SC, SD, UC, UD = 0, 1, 2, 3, 4
STATE_NAMES = {I: "I", SC: "SC", SD: "SD", UC: "UC", UD: "UD"}

READSHARED, READCLEAN, READONCE, READNOSNP = 0x01, 0x02, 0x03, 0x04
READUNIQUE, READNOTSHAREDDIRTY = 0x07, 0x26
CLEANUNIQUE, MAKEUNIQUE, EVICT = 0x0B, 0x0C, 0x0D
WRITENOSNPFULL, WRITEUNIQUEFULL, WRITEBACKFULL = 0x1D, 0x19, 0x1B
WRITECLEANFULL, WRITEEVICTFULL = 0x17, 0x15

READS = (READSHARED, READCLEAN, READONCE, READNOSNP, READUNIQUE, READNOTSHAREDDIRTY)
DIRTY_READS = (READSHARED, READUNIQUE, READNOTSHAREDDIRTY)
COPYBACKS = (WRITEBACKFULL, WRITECLEANFULL, WRITEEVICTFULL)
DATALESS = (CLEANUNIQUE, MAKEUNIQUE, EVICT)

SNPSHARED, SNPONCE, SNPNOTSHAREDDIRTY, SNPUNIQUE = 0x01, 0x03, 0x04, 0x07
SNPCLEANINVALID, SNPMAKEINVALID = 0x09, 0x0A

RESP_I, RESP_SC, RESP_UC, RESP_SD = 0, 1, 2, 3
RESP_I_PD, RESP_SC_PD, RESP_UD_PD, RESP_SD_PD = 4, 5, 6, 7

MEM_ATTR_WB = 0b1101
STREAM_SNOOPS = 20
LINE_BYTES = 64
WDB_LINES = 64
CREDIT_POOL = 4


def pack(layout, **values):
    word = 0
    for name, width in layout:
        value = values.get(name, 0)
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{name}={value} does not fit {width} bits")
        word = (word << width) | value
    return word


def unpack(layout, word):
    fields = {}
    shift = sum(width for _, width in layout)
    for name, width in layout:
        shift -= width
        fields[name] = (word >> shift) & ((1 << width) - 1)
    return fields


# LINE DATA
# The bench computes the same words, so reads carry data whose CRC the log can hold.

def mix32(seed, index, salt):
    x = (seed * 0x9E3779B1 + index * 0x85EBCA77 + salt * 0xC2B2AE3D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    x = (x * 0x297A2D39) & 0xFFFFFFFF
    x ^= x >> 15
    return x


def line_seed(line):
    return ((line & 0xFFFFFFFF) ^ ((line >> 32) * 0x01000193)) & 0xFFFFFFFF


def line_data(line, salt):
    seed = line_seed(line)
    return b"".join(mix32(seed, index, salt).to_bytes(4, "little") for index in range(16))


def memory_data(line):
    return line_data(line, 0)


def dirty_data(line, seq):
    return line_data(line, (seq << 1) | 1)


def beats(data):
    low = int.from_bytes(data[:32], "little")
    high = int.from_bytes(data[32:], "little")
    return low, high


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def aggregate(holders):
    states = set(holders.values())
    for state in (UD, UC, SD, SC):
        if state in states:
            return state
    return I


def sharers(holders):
    bits = 0
    for requester, state in holders.items():
        if state != I:
            bits |= 1 << requester
    return bits


# CAPTURE
# A small home node that decides snoops and responses the way the logged system did,
# and writes the log that a capture tool would have produced.

class Capture:

    def __init__(self, name, node_base=0x10, snp_wait=1024):
        self.name = name
        self.node_base = node_base
        self.snp_wait = snp_wait
        self.words = []
        self.scripts = {}
        self.snoop_scripts = {}
        self.pace = {}
        self.extra_snoops = []
        self.segments = []
        self.seq = 0
        self.slots = {}
        self.holders = {}
        self.mem = {}
        self.dirty = {}
        self.segment = 0
        self.segment_start = 0
        self.segment_options = {}

    def slot_of(self, line):
        if line not in self.slots:
            self.slots[line] = len(self.slots)
            if len(self.slots) > 512:
                raise ValueError("more than 512 lines in one log")
        return self.slots[line]

    def memory(self, line):
        return self.mem.get(line, memory_data(line))

    def next_seq(self):
        value = self.seq
        self.seq += 1
        return value

    def nop(self, count=1):
        for _ in range(count):
            self.words.append(pack(CTRL_RECORD, kind=REC_CTRL, code=CTRL_NOP))

    def end(self):
        self.words.append(pack(CTRL_RECORD, kind=REC_CTRL, code=CTRL_END))

    def skip_seq(self, count=1):
        self.seq += count

    def gate(self, wait_sent=0, wait_done=0, delay=0):
        self.pace[len(self.words)] = (wait_sent, wait_done, delay)

    def home_of(self, line):
        return 0x04 + (line & 3)

    def ns_of(self, line):
        return (line >> 5) & 1

    # Snoops the home sends before it completes a request
    def snoop(self, victim, line, opcode, delay, clean_data=False, keep_dirty=False):
        holders = self.holders.setdefault(line, {})
        state = holders.get(victim, I)
        with_data = 0
        if opcode in (SNPSHARED, SNPNOTSHAREDDIRTY):
            if state in (UD, SD) and keep_dirty:
                # The owner keeps its dirty copy and answers without data, which CHI does not
                # allow. Logs use it only to reach a shared dirty line that no buffer line holds.
                resp, new = RESP_SD, SD
            elif state in (UD, SD):
                resp, with_data, new = RESP_SC_PD, 1, SC
            elif state == UC:
                resp, with_data, new = RESP_SC, 1 if clean_data else 0, SC
            else:
                resp, new = RESP_SC if state == SC else RESP_I, state
        elif opcode == SNPMAKEINVALID:
            # The dirty data is dropped, because the requester will write the whole line
            resp, new = RESP_I, I
            self.dirty.pop(line, None)
        else:
            if state in (UD, SD):
                resp, with_data, new = RESP_I_PD, 1, I
            else:
                resp, new = RESP_I, I
        if with_data and state in (UD, SD):
            self.mem[line] = self.dirty.pop(line)
        if new == I:
            holders.pop(victim, None)
        else:
            holders[victim] = new
        return dict(requester=victim, line=line, snp_opcode=opcode, with_data=with_data,
                    resp=resp, post_state=aggregate(holders), post_sharers=sharers(holders),
                    delay=delay)

    def request(self, requester, line, opcode, latency=40, mode=0, gap=0, pass_dirty=False,
                retry=False, grant_first=False, pcrd_type=0, corrupt=False, snoop_delay=0,
                mpam=None, likely_shared=0, data=None, late_retry=False, clean_data=False,
                keep_dirty=False, between=()):
        slot = self.slot_of(line)
        holders = self.holders.setdefault(line, {})
        pre = aggregate(holders)
        own = holders.get(requester, I)
        snoops = []
        comp_resp = RESP_I
        dat_resp = 0
        read_data = None
        has_data = 0

        if opcode in (READSHARED, READCLEAN, READNOTSHAREDDIRTY):
            assert own == I
            for victim in sorted(holders):
                if victim != requester and holders[victim] in (UC, UD, SD):
                    kind = SNPNOTSHAREDDIRTY if opcode == READNOTSHAREDDIRTY else SNPSHARED
                    snoops.append(self.snoop(victim, line, kind, snoop_delay, clean_data,
                                             keep_dirty))
            alone = not any(state != I for victim, state in holders.items() if victim != requester)
            if pass_dirty and alone and opcode in (READSHARED, READNOTSHAREDDIRTY):
                comp_resp, own = RESP_UD_PD, UD
            elif alone:
                comp_resp, own = RESP_UC, UC
            else:
                comp_resp, own = RESP_SC, SC
        elif opcode == READUNIQUE:
            assert own == I
            for victim in sorted(holders):
                if victim != requester and holders[victim] != I:
                    snoops.append(self.snoop(victim, line, SNPUNIQUE, snoop_delay))
            comp_resp, own = (RESP_UD_PD, UD) if pass_dirty else (RESP_UC, UC)
        elif opcode in (READONCE, READNOSNP):
            assert all(state in (I, SC, UC) for state in holders.values())
            comp_resp = RESP_I
        elif opcode == WRITEUNIQUEFULL:
            for victim in sorted(holders):
                if victim != requester and holders[victim] != I:
                    snoops.append(self.snoop(victim, line, SNPUNIQUE, snoop_delay))
            own = I
            has_data = 1
        elif opcode == WRITENOSNPFULL:
            assert not any(state != I for state in holders.values())
            has_data = 1
        elif opcode == WRITEBACKFULL:
            assert own in (UD, SD)
            data = self.dirty.pop(line)
            dat_resp = RESP_UD_PD if own == UD else RESP_SD_PD
            own = I
            has_data = 1
        elif opcode == WRITECLEANFULL:
            assert own in (UD, SD)
            data = self.dirty.pop(line)
            dat_resp = RESP_UD_PD if own == UD else RESP_SD_PD
            own = UC if own == UD else SC
            has_data = 1
        elif opcode == WRITEEVICTFULL:
            assert own == UC
            data = self.memory(line)
            dat_resp = RESP_UC
            own = I
            has_data = 1
        elif opcode == CLEANUNIQUE:
            assert own in (I, SC)
            for victim in sorted(holders):
                if victim != requester and holders[victim] != I:
                    snoops.append(self.snoop(victim, line, SNPCLEANINVALID, snoop_delay))
            comp_resp, own = RESP_UC, UC
        elif opcode == MAKEUNIQUE:
            for victim in sorted(holders):
                if victim != requester and holders[victim] != I:
                    snoops.append(self.snoop(victim, line, SNPMAKEINVALID, snoop_delay))
            comp_resp, own = RESP_UC, UD
            # The store that follows lives only in the requester until a write-back logs it
            self.dirty[line] = line_data(line, 0x3C3C0000 + self.seq)
        elif opcode == EVICT:
            assert own in (UC, SC)
            own = I
        else:
            raise ValueError(f"opcode {opcode:#x} is not modelled")

        # Data the home returns, after any snoop has written back
        if opcode in READS:
            if comp_resp == RESP_UD_PD:
                read_data = dirty_data(line, self.seq + (1 if has_data else 0))
                self.dirty[line] = read_data
            else:
                read_data = self.memory(line)

        if has_data:
            if data is None:
                data = line_data(line, 0x5A5A0000 + self.seq)
            low, high = beats(data)
            data_seq = self.next_seq()
            self.words.append(pack(DATA_RECORD, kind=REC_DATA, seq=data_seq,
                                   requester=requester, slot=slot))
            self.words.append(low)
            self.words.append(high)
            self.mem[line] = data

        # Control words out of place, between the data record and its request
        for code in between:
            self.words.append(pack(CTRL_RECORD, kind=REC_CTRL, code=code))

        if own == I:
            holders.pop(requester, None)
        else:
            holders[requester] = own
        post = aggregate(holders)

        seq = self.next_seq()
        if opcode in READS:
            crc = crc32(read_data)
        else:
            crc = 0
        if mpam is None:
            mpam = (0x40 + requester * 0x21 + slot) & 0x7FF
        coherent = opcode not in (READNOSNP, WRITENOSNPFULL)
        comp_ack = 1 if opcode in (READSHARED, READCLEAN, READUNIQUE, READNOTSHAREDDIRTY,
                                   CLEANUNIQUE, MAKEUNIQUE) else 0
        self.words.append(pack(
            REQ_RECORD, kind=REC_REQ, seq=seq, requester=requester, slot=slot, line=line,
            opcode=opcode, mem_attr=MEM_ATTR_WB, tgt_id=self.home_of(line), size=6, order=0,
            snp_attr=1 if coherent else 0, likely_shared=likely_shared, excl=0,
            exp_comp_ack=comp_ack, ns=self.ns_of(line), mpam=mpam, pre_state=pre, post_state=post, crc=crc,
            has_data=has_data))
        self.scripts[(self.segment, seq)] = dict(latency=latency, mode=mode, gap=gap, comp_resp=comp_resp,
                                 dat_resp=dat_resp, retry=retry, grant_first=grant_first,
                                 pcrd_type=pcrd_type, corrupt=corrupt, hold=own,
                                 late_retry=late_retry,
                                 pass_dirty=comp_resp in (RESP_UD_PD, RESP_SD_PD))

        for snoop in snoops:
            snoop_seq = self.next_seq()
            self.words.append(pack(SNP_RECORD, kind=REC_SNP, seq=snoop_seq,
                                   requester=snoop["requester"], slot=slot, line=line,
                                   snp_opcode=snoop["snp_opcode"], with_data=snoop["with_data"],
                                   resp=snoop["resp"], post_state=snoop["post_state"],
                                   post_sharers=snoop["post_sharers"]))
            self.snoop_scripts[(self.segment, snoop_seq)] = dict(delay=snoop["delay"], provoke=seq)
        return seq

    def triggered_snoop(self, line, opcode=SNPSHARED, idle=False, drain=False, filtered=False,
                        crossing=None):
        # A snoop that no record asks for, sent when the test sequence says. A filtered one is
        # sent by a home that has just completed a drain request on the line, to the holders
        # left in its snoop filter. A crossing one is sent as the first request on its line
        # reaches the home, whose completion then waits the given number of cycles.
        self.extra_snoops.append(dict(segment=self.segment, line=line, opcode=opcode, idle=idle,
                                      drain=drain or filtered, filtered=filtered,
                                      crossing=crossing))
        if drain or filtered:
            # Answered from the shadow during the drain by one holder, the owner of a dirty
            # line first, which gives the line up. Any other holder keeps it clean.
            # SnpMakeInvalid is answered by the lowest holder, and its home drops dirty data.
            holders = self.holders.get(line, {})
            owners = [victim for victim, state in holders.items() if state in (UD, SD)]
            victims = sorted(victim for victim, state in holders.items() if state != I)
            if opcode != SNPMAKEINVALID:
                victims = owners or victims
            if victims:
                if opcode == SNPMAKEINVALID:
                    self.dirty.pop(line, None)
                elif holders[victims[0]] in (UD, SD):
                    self.mem[line] = self.dirty.pop(line)
                holders.pop(victims[0])
                for victim in holders:
                    holders[victim] = SC

    def close_segment(self, **options):
        self.segments.append(dict(segment=self.segment, start=self.segment_start,
                                  end=len(self.words), options=options))
        self.segment += 1
        self.segment_start = len(self.words)

    def reset_mesh_side(self):
        # The home nodes and the replayed requesters are reset with the mesh, memory is not
        self.holders = {}
        self.dirty = {}
        self.seq = 0


# REPLAY REFERENCE
# Reads the log back as the engine would and gives what must be seen at its ports.

def replay(capture):
    requests = []
    snoops = []
    segments = []
    line_last_req = {}
    line_last_snp = {}
    shadow = {}

    for segment in capture.segments:
        options = segment["options"]
        node_base = options.get("node_base", capture.node_base)
        if options.get("fresh", True):
            expected_seq = None
            shadow = {}
            dirty_slots = set()
            dirty_owner = {}
            written_back = {}
            pooled = 0
            counts = dict(req=0, retire=0, crc=0)
            err_seq = None
            status = 0
            line_last_req = {}
            line_last_snp = {}
        first_req = len(requests)
        first_snp = len(snoops)
        provoker = dict(line=None)
        stopped = False
        done = False
        index = segment["start"]
        previous_data = None
        while index < segment["end"] and not stopped:
            word = capture.words[index]
            kind = word >> 254
            if kind == REC_CTRL:
                # A control word after a data record has no sequence number of its own, so the
                # error takes the number that the data record's request should carry
                if previous_data is not None:
                    status |= ST_SEQ_ERROR
                    if err_seq is None:
                        err_seq = expected_seq
                    stopped = True
                    break
                fields = unpack(CTRL_RECORD, word)
                if fields["code"] == CTRL_END:
                    done = True
                index += 1
                continue
            seq = (word >> 222) & 0xFFFFFFFF
            if expected_seq is not None and seq != expected_seq:
                status |= ST_SEQ_ERROR
                if err_seq is None:
                    err_seq = seq
                stopped = True
                break
            expected_seq = seq + 1

            # A data record stands directly before its own request, which has has_data set and
            # the same slot, and nothing else may follow it
            has_data = kind == REC_REQ and unpack(REQ_RECORD, word)["has_data"] == 1
            if previous_data is None:
                in_place = not has_data
            else:
                in_place = has_data and unpack(REQ_RECORD, word)["slot"] == previous_data[0]["slot"]
            if not in_place:
                status |= ST_SEQ_ERROR
                if err_seq is None:
                    err_seq = seq
                stopped = True
                break
            if kind == REC_DATA:
                previous_data = (unpack(DATA_RECORD, word), index + 1)
                index += 3
                continue
            if kind == REC_REQ:
                record = unpack(REQ_RECORD, word)
                script = capture.scripts[(segment["segment"], seq)]
                line = record["line"]
                flit = pack(REQ_FLIT, mpam=record["mpam"], exp_comp_ack=record["exp_comp_ack"],
                            excl=record["excl"], snp_attr=record["snp_attr"],
                            mem_attr=record["mem_attr"], order=record["order"], allow_retry=1,
                            likely_shared=record["likely_shared"], ns=record["ns"],
                            addr=line << 6, size=record["size"], opcode=record["opcode"],
                            src_id=node_base + record["requester"], tgt_id=record["tgt_id"])
                opcode = record["opcode"]
                flags = 0
                data_word = NONE
                if record["has_data"]:
                    data_word = previous_data[1]
                    previous_data = None
                    flags |= F_HAS_DATA | F_WRITE
                if opcode in COPYBACKS:
                    flags |= F_COPYBACK | F_HOLD
                if opcode in READS:
                    flags |= F_READ_DATA
                if opcode in DATALESS:
                    flags |= F_DATALESS | F_HOLD

                # Buffer lines: one per slot with dirty data, one for this reservation and
                # the one that sits in the decoder's own offer
                if opcode in DIRTY_READS and len(dirty_slots) + 2 > WDB_LINES:
                    flags |= F_BLOCKED
                    status |= ST_CAPACITY_ERROR
                    if err_seq is None:
                        err_seq = seq
                    stopped = True
                old_dirty = record["slot"] in dirty_slots
                old_owner = dirty_owner.get(line)
                if opcode in COPYBACKS:
                    written_back[line] = (record["requester"],
                                          old_dirty and dirty_owner.get(line) == record["requester"])
                if script["pass_dirty"] and opcode in DIRTY_READS:
                    dirty_slots.add(record["slot"])
                    dirty_owner[line] = record["requester"]
                if opcode in COPYBACKS:
                    dirty_slots.discard(record["slot"])
                    dirty_owner.pop(line, None)
                if record["exp_comp_ack"]:
                    flags |= F_COMP_ACK
                if script["retry"]:
                    flags |= F_RETRY
                if script["grant_first"]:
                    flags |= F_GRANT_FIRST
                if script["corrupt"]:
                    flags |= F_CORRUPT
                if script["pass_dirty"]:
                    flags |= F_PASS_DIRTY

                # A grant that comes before its RetryAck waits in the pool, and one that finds
                # the pool full is lost, so its request is never sent again. The late RetryAcks
                # of a run are taken to come after all of its grants.
                starved = False
                if script["retry"] and script["grant_first"] and script["late_retry"]:
                    flags |= F_LATE_RETRY
                    if pooled == CREDIT_POOL:
                        flags |= F_STARVED
                        starved = True
                        status |= ST_CAPACITY_ERROR
                        if err_seq is None:
                            err_seq = 0
                    else:
                        pooled += 1
                requests.append(dict(
                    kind=EXP_KIND_REQ, seq=seq, requester=record["requester"], line=line,
                    prev_req=line_last_req.get(line, NONE), prev_snp=line_last_snp.get(line, NONE),
                    latency=script["latency"], mode=script["mode"], gap=script["gap"],
                    comp_resp=script["comp_resp"], dat_resp=script["dat_resp"], flags=flags,
                    pcrd_type=script["pcrd_type"], data_word=data_word,
                    segment=segment["segment"], flit=flit, hold=script["hold"]))
                if stopped:
                    break
                line_last_req[line] = len(requests) - 1
                counts["req"] += 1
                if not starved:
                    counts["retire"] += 1
                if script["corrupt"]:
                    status |= ST_CRC_ERROR
                    counts["crc"] += 1
                    if err_seq is None:
                        err_seq = seq
                state, holding = shadow.get(line, (I, 0))
                holding &= ~(1 << record["requester"])
                if record["post_state"] != I:
                    holding |= 1 << record["requester"]
                shadow[line] = (record["post_state"], holding)
                provoker = dict(line=line, requester=record["requester"],
                                post=record["post_state"], old_dirty=old_dirty,
                                old_owner=old_owner,
                                dirty_read=script["pass_dirty"] and opcode in DIRTY_READS)
                index += 1
                continue
            record = unpack(SNP_RECORD, word)
            script = capture.snoop_scripts[(segment["segment"], seq)]
            provoke = next(number for number in range(len(requests) - 1, first_req - 1, -1)
                           if requests[number]["seq"] == script["provoke"])
            line = record["line"]

            # Data asked for when no buffer line holds the slot's dirty data (a clean line) is
            # answered SnpResp I, and the replay stops. The provoking request's own PassDirty
            # data fills its line only after the snoop. A buffer line counts only when its
            # recorded owner is the record's requester, because one left behind by an owner
            # that a SnpMakeInvalid gave up holds data older than the store that followed.
            own = provoker["line"] == line
            held = record["slot"] in dirty_slots and dirty_owner.get(line) == record["requester"]
            if own and provoker["dirty_read"]:
                held = provoker["old_dirty"] and provoker["old_owner"] == record["requester"]
            missing = record["with_data"] and not held
            snoops.append(dict(
                kind=EXP_KIND_SNP, seq=seq, requester=record["requester"], line=line,
                provoke=provoke, delay=script["delay"], snp_opcode=record["snp_opcode"],
                with_data=record["with_data"], resp=record["resp"],
                src_id=node_base + record["requester"], flags=S_MISSING if missing else 0,
                home=capture.home_of(line), segment=segment["segment"]))
            if missing:
                status |= ST_DIVERGENCE
                if err_seq is None:
                    err_seq = seq
                stopped = True

                # The home keeps its older data when dirty data is answered SnpResp I, so the
                # read that the snoop holds back fails its logged CRC
                if record["resp"] >= RESP_I_PD and requests[provoke]["flags"] & F_READ_DATA:
                    status |= ST_CRC_ERROR
                    counts["crc"] += 1
            line_last_snp[line] = len(snoops) - 1
            shadow[line] = (record["post_state"], record["post_sharers"])

            # An answer I without data from the recorded owner of the slot's buffer line gives
            # that line up for good: it counts for no later answer or write-back, also once the
            # owner holds the line again
            if own and provoker["dirty_read"]:
                owner_now = provoker["old_owner"] if provoker["old_dirty"] else None
            else:
                owner_now = dirty_owner.get(line) if record["slot"] in dirty_slots else None
            given_up = (not record["with_data"] and record["resp"] == RESP_I and
                        owner_now == record["requester"])

            # The request that provoked the snoop retires after the snoop's update, and its
            # PassDirty data fills a line of its own after the snoop has passed the old one on
            if own:
                holding = record["post_sharers"] & ~(1 << provoker["requester"])
                if provoker["post"] != I:
                    holding |= 1 << provoker["requester"]
                shadow[line] = (provoker["post"], holding)
            if record["with_data"] or given_up:
                dirty_slots.discard(record["slot"])
                dirty_owner.pop(line, None)
                provoker["old_dirty"] = False
            if own and provoker["dirty_read"]:
                dirty_slots.add(record["slot"])
                dirty_owner[line] = provoker["requester"]
            index += 1

        for extra in capture.extra_snoops:
            if extra["segment"] != segment["segment"]:
                continue
            flags = S_TRIGGERED
            state, holding = shadow.get(extra["line"], (I, 0))
            with_data, resp, source = 0, RESP_I, node_base
            delay = 0
            if extra["crossing"] is not None:
                flags |= S_CROSSING
                delay = extra["crossing"]
            if extra["drain"]:
                # Answered from the shadow by one holder, which then gives the line up: the
                # owner of buffered dirty data with that data, else the lowest holder without
                # data. The slot keeps the other holders in SC. SnpMakeInvalid takes no data,
                # and an owner that answers without data frees its buffer line.
                flags |= S_DRAIN
                if extra["filtered"]:
                    flags |= S_FILTERED
                answer = None
                owner = dirty_owner.get(extra["line"])
                if (state in (UD, SD) and owner is not None and (holding >> owner) & 1 and
                        extra["opcode"] != SNPMAKEINVALID):
                    answer = dirty_owner.pop(extra["line"])
                    dirty_slots.discard(capture.slots[extra["line"]])
                    with_data, resp = 1, RESP_I_PD
                elif holding:
                    answer = (holding & -holding).bit_length() - 1
                    if owner == answer:
                        dirty_owner.pop(extra["line"])
                        dirty_slots.discard(capture.slots[extra["line"]])
                if answer is not None:
                    source = node_base + answer
                    holding &= ~(1 << answer)
                if extra["line"] in shadow:
                    shadow[extra["line"]] = (SC if holding else I, holding)
            elif extra["idle"]:
                flags |= S_IDLE
            else:
                flags |= S_UNLOGGED
                status |= ST_DIVERGENCE
                if extra["crossing"] is not None:
                    # Answered from the shadow while the line's write-back is outstanding. The
                    # answer given here is the one that reads the buffer first, and the
                    # testbench also takes the write-back carrying the data first.
                    requester, buffered = written_back[extra["line"]]
                    source = node_base + requester
                    if buffered:
                        with_data, resp = 1, RESP_I_PD
            if not extra["drain"] and extra["crossing"] is None:
                assert state == I, "triggered snoops go to lines that the engine does not hold"
            snoops.append(dict(kind=EXP_KIND_SNP, seq=0, requester=0, line=extra["line"],
                               provoke=NONE, delay=delay, snp_opcode=extra["opcode"],
                               with_data=with_data, resp=resp, src_id=source, flags=flags,
                               home=capture.home_of(extra["line"]), segment=segment["segment"]))

        # The drain writes a dirty line back with its buffer line's data only while the
        # line's recorded owner still holds it. Otherwise it sends no data and raises
        # divergence, because a buffer line whose owner has left may hold data that the home
        # has dropped.
        drain_divergence = False
        for line, (state, holding) in shadow.items():
            buffered = (capture.slots[line] in dirty_slots and line in dirty_owner and
                        (holding & (1 << dirty_owner[line])) != 0)
            if state in (UD, SD) and holding and not buffered:
                drain_divergence = True

        armed = options.get("armed", True)
        status |= options.get("status_extra", 0)
        if done and not stopped and not any(request["flags"] & F_STARVED
                                            for request in requests[first_req:]):
            status |= ST_DONE
        if armed and options.get("disarm_at_end", False) is False:
            status |= ST_ARMED
        mask = options.get("status_mask", ST_ARMED | ST_DONE | ERROR_BITS)
        flags = 0
        if options.get("check_counts", True):
            flags |= G_CHECK_COUNTS
        if options.get("check_err_seq", err_seq is not None):
            flags |= G_CHECK_ERR_SEQ
        if options.get("incomplete", False):
            flags |= G_INCOMPLETE
        if options.get("log_order", False):
            flags |= G_LOG_ORDER
        if drain_divergence:
            flags |= G_DRAIN_DIVERGENCE
        if options.get("home_filter", False):
            flags |= G_HOME_FILTER
        if options.get("mesh_reset", False):
            flags |= G_MESH_RESET
        segments.append(dict(
            kind=EXP_KIND_SEG, segment=segment["segment"], log_start=segment["start"],
            log_end=segment["end"], node_base=node_base,
            snp_wait=options.get("snp_wait", capture.snp_wait),
            status_mask=mask, status_value=status & mask, req_count=counts["req"],
            retire_count=counts["retire"], crc_count=counts["crc"],
            err_seq=err_seq if err_seq is not None else 0, flags=flags,
            first_req=first_req, req_total=len(requests) - first_req,
            first_snp=first_snp, snp_total=len(snoops) - first_snp))
    return requests, snoops, segments


# SCENARIOS

def fresh_lines(rng, count, used):
    lines = []
    while len(lines) < count:
        line = rng.getrandbits(30) | (rng.getrandbits(4) << 36)
        if line not in used:
            used.add(line)
            lines.append(line)
    return lines


def workload():
    capture = Capture("workload")
    rng = random.Random(11)
    lines = fresh_lines(rng, 400, set())
    opcodes = [READSHARED, READSHARED, READCLEAN, READSHARED, READONCE, READCLEAN,
               READNOSNP, READSHARED]
    for number, line in enumerate(lines):
        capture.request(number % 8, line, opcodes[number % len(opcodes)], latency=40)
    capture.end()
    capture.close_segment()
    return capture


def idle():
    capture = Capture("idle")
    rng = random.Random(19)
    used = set()
    quiet = ST_ARMED | ST_BUSY | ST_DRAINING | ERROR_BITS

    # Never armed, the first snoop as soon as the receive link is up after reset
    capture.triggered_snoop(0x2A5A5A5A5, SNPSHARED, idle=True)
    capture.triggered_snoop(0x2A5A5A5A5, SNPUNIQUE, idle=True)
    capture.close_segment(armed=False, status_mask=quiet)

    # A short replay and its drain, then snoops to its lines while disarmed and idle
    lines = fresh_lines(rng, 8, used)
    for number, line in enumerate(lines):
        capture.request(number, line, READUNIQUE if number % 2 else READSHARED, latency=20,
                        pass_dirty=number % 4 == 1)
    capture.end()
    capture.close_segment()
    for line, opcode in zip(lines[:3], (SNPSHARED, SNPUNIQUE, SNPMAKEINVALID)):
        capture.triggered_snoop(line, opcode, idle=True)
    capture.close_segment(armed=False, check_counts=False, status_mask=quiet)

    # A snoop that waits for a TXRSP credit when the engine is armed goes to the armed engine,
    # which has no record for it
    capture.triggered_snoop(lines[3], SNPSHARED)
    capture.end()
    capture.close_segment(snp_wait=100, status_mask=ST_ARMED | ERROR_BITS)

    # A retried read whose PCrdGrant is the last response before the drain and the idle gap
    line = fresh_lines(rng, 1, used)[0] & ~3
    capture.request(2, line, READONCE, latency=20, retry=True, pcrd_type=1, gap=12)
    capture.end()
    capture.close_segment()

    # Armed while the mesh takes the receive link down and returns its credits. Reads of the
    # same requester to the same home are retried, and each must wait for its own PCrdGrant.
    for line in fresh_lines(rng, 4, used):
        capture.request(2, line & ~3, READONCE, latency=20, retry=True, pcrd_type=1, gap=60)
    capture.end()
    capture.close_segment()
    return capture


def race():
    capture = Capture("race")
    rng = random.Random(23)
    used = set()
    x_line, y_line, z_line = fresh_lines(rng, 3, used)
    filler = iter(fresh_lines(rng, 40, used))

    # Requester 5 reads a line that requester 2 holds unique
    capture.request(2, x_line, READUNIQUE, latency=30)
    capture.request(5, x_line, READSHARED, latency=30, snoop_delay=4)
    capture.request(0, next(filler), READSHARED, latency=25)

    # Dirty line passed between requesters
    capture.request(3, y_line, READUNIQUE, latency=30, pass_dirty=True)
    capture.request(6, y_line, READUNIQUE, latency=30, pass_dirty=True, snoop_delay=2)
    capture.request(1, next(filler), READCLEAN, latency=25)
    capture.request(1, y_line, READSHARED, latency=30, snoop_delay=6)

    # One request that snoops two sharers
    capture.request(0, z_line, READSHARED, latency=20)
    capture.request(4, z_line, READSHARED, latency=20, snoop_delay=1)
    capture.request(7, z_line, READUNIQUE, latency=20, snoop_delay=3)
    early = [next(filler) for number in range(8)]
    for number, line in enumerate(early):
        capture.request(number, line, READSHARED, latency=35)

    # Same-slot pairs, the second sent at a sweep of offsets from the first one's retire
    pairs = fresh_lines(rng, 16, used)
    for number, line in enumerate(pairs):
        capture.request(0, line, READONCE, latency=20)
        capture.nop(1)
        capture.gate(wait_sent=len(capture.scripts), delay=4 + number)
        capture.request(1, line, READONCE, latency=20)

    # Lines held clean by one requester each
    held = fresh_lines(rng, 40, used)
    for number, line in enumerate(held):
        capture.request(number % 8, line, READCLEAN, latency=20)

    # More reads that each wait for a snoop than the snoop places can take, so the engine
    # holds the rest back
    for number, line in enumerate(held):
        capture.request((number + 4) % 8, line, READUNIQUE, latency=40, snoop_delay=200)

    # Reads of held lines from the shadow, unique and then shared, between reads of fresh lines
    spare = iter(fresh_lines(rng, 24, used))
    for number, line in enumerate(held[:16]):
        capture.request((number + 6) % 8, line, READSHARED if number % 2 else READCLEAN,
                        latency=30, snoop_delay=2)
        capture.request(number % 8, next(spare), READONCE, latency=12)
    for number, line in enumerate(held[:8]):
        capture.request((number + 1) % 8, line, READCLEAN, latency=30)
        capture.request(number % 8, next(spare), READONCE, latency=12)

    # Two reads of each line held since long before, the second waiting for the first
    later = iter(fresh_lines(rng, 32, used))
    for number, line in enumerate(early + held[32:40]):
        capture.request((number + 1) % 8, line, READCLEAN, latency=25, snoop_delay=3)
        capture.request(number % 8, next(later), READONCE, latency=8)
        capture.request((number + 2) % 8, line, READCLEAN, latency=25)
        capture.request(number % 8, next(later), READONCE, latency=8)
    capture.end()
    capture.close_segment()
    return capture


def writes():
    capture = Capture("writes")
    rng = random.Random(31)
    used = set()
    lines = fresh_lines(rng, 9, used)

    # Comp and DBIDResp apart, in both orders, and together
    for number, line in enumerate(lines[:9]):
        capture.request(number % 8, line, WRITENOSNPFULL, latency=4 + number, mode=number % 3,
                        gap=12 + number)
    for number, line in enumerate(lines[:9]):
        capture.request((number + 3) % 8, line, READNOSNP, latency=20)

    # WriteUniqueFull that invalidates a sharer
    shared_line, back_line = fresh_lines(rng, 2, used)
    capture.request(1, shared_line, READSHARED, latency=20)
    capture.request(2, shared_line, WRITEUNIQUEFULL, latency=6, mode=2, gap=20, snoop_delay=3)
    capture.request(3, shared_line, READSHARED, latency=20)

    # Write-back of a dirty line
    capture.request(4, back_line, READUNIQUE, latency=20, pass_dirty=True)
    capture.request(4, back_line, WRITEBACKFULL, latency=5)
    capture.request(5, back_line, READSHARED, latency=20)

    # DBIDResp arrives while data records are still being written
    burst = fresh_lines(rng, 24, used)
    for number, line in enumerate(burst):
        capture.request(number % 8, line, WRITENOSNPFULL if number % 2 else WRITEUNIQUEFULL,
                        latency=2, mode=number % 3, gap=3)
    for number, line in enumerate(burst[:8]):
        capture.request(number % 8, line, READONCE, latency=15)

    # CleanUnique from SC, then WriteEvictFull of the clean unique line
    clean_line, make_line, write_clean_line, owner_line, fresh_line = fresh_lines(rng, 5, used)
    capture.request(1, clean_line, READSHARED, latency=20)
    capture.request(2, clean_line, READSHARED, latency=20, snoop_delay=2)
    capture.request(1, clean_line, CLEANUNIQUE, latency=10, snoop_delay=3)
    capture.request(1, clean_line, WRITEEVICTFULL, latency=6)
    capture.request(2, clean_line, READONCE, latency=10)

    # MakeUnique over a clean holder, then the write-back of the whole line
    capture.request(3, make_line, READCLEAN, latency=20)
    capture.request(4, make_line, MAKEUNIQUE, latency=12, snoop_delay=1)
    capture.request(4, make_line, WRITEBACKFULL, latency=6)
    capture.request(5, make_line, READONCE, latency=10)

    # WriteCleanFull keeps the line clean, ReadNotSharedDirty then shares it
    capture.request(5, write_clean_line, READUNIQUE, latency=20, pass_dirty=True)
    capture.request(5, write_clean_line, WRITECLEANFULL, latency=8)
    capture.request(6, write_clean_line, READNOTSHAREDDIRTY, latency=20, snoop_delay=2)

    # ReadNotSharedDirty takes a dirty line from its owner, or gets dirty data alone
    capture.request(7, owner_line, READUNIQUE, latency=20, pass_dirty=True)
    capture.request(0, owner_line, READNOTSHAREDDIRTY, latency=20, snoop_delay=4)
    capture.request(2, fresh_line, READNOTSHAREDDIRTY, latency=20, pass_dirty=True, mode=1)

    # Copy-backs from every entry, each held long by the home
    copies = fresh_lines(rng, 32, used)
    for number, line in enumerate(copies):
        capture.request(number % 8, line, READUNIQUE, latency=15, pass_dirty=number % 3 != 2)
    for number, line in enumerate(copies):
        opcode = (WRITEBACKFULL, WRITECLEANFULL, WRITEEVICTFULL)[number % 3]
        capture.request(number % 8, line, opcode, latency=150)

    # A line freed by the read of its write data is offered again while later writes wait
    alone, *waiting = fresh_lines(rng, 4, used)
    capture.request(1, alone, WRITENOSNPFULL, latency=4)
    count = len(capture.scripts)
    capture.gate(wait_sent=count, wait_done=count, delay=20)
    for number, line in enumerate(waiting):
        capture.request(2 + number, line, WRITENOSNPFULL, latency=60)

    # Buffer line 35 is read for snoop data and freed, then reserved again twice with no
    # buffer read in between, while the lines above it hold dirty data
    held = fresh_lines(rng, 28, used)
    for number, line in enumerate(held):
        capture.request(number % 8, line, READUNIQUE, latency=10, pass_dirty=True)
    written, *later = fresh_lines(rng, 9, used)
    capture.request(6, written, READUNIQUE, latency=10, pass_dirty=True)
    count = len(capture.scripts)
    capture.gate(wait_sent=count, wait_done=count, delay=10)
    capture.request(7, written, READSHARED, latency=10, snoop_delay=2)
    count = len(capture.scripts)
    capture.gate(wait_sent=count, wait_done=count, delay=10)
    for number, line in enumerate(later):
        capture.request(number, line, READUNIQUE, latency=30, pass_dirty=True)
    count = len(capture.scripts)
    capture.gate(wait_sent=count, wait_done=count, delay=10)
    for number, line in enumerate(later):
        capture.request((number + 1) % 8, line, READSHARED, latency=10, snoop_delay=2)
    capture.end()
    capture.close_segment()
    return capture


def retry():
    capture = Capture("retry")
    rng = random.Random(41)
    used = set()
    lines = fresh_lines(rng, 48, used)

    # The first reads fill every entry and share one home, and the last eight are retried
    # while all are in flight, so a grant can only find its own requester's entry. Entry 23
    # belongs to the requester of entry 29, whose grant comes first and waits in the pool,
    # so the pooled credit must go to entry 29 alone.
    for number, line in enumerate(lines[:32]):
        line &= ~3
        retried = number % 4 == 1 or number >= 24
        requester = 5 if number == 23 else number % 8
        capture.request(requester, line, READSHARED if number % 2 else READONCE, latency=80,
                        retry=retried, grant_first=number in (9, 29),
                        pcrd_type=1 if number >= 24 else 1 + number % 3,
                        gap=8 + number % 17, mode=1 if number % 5 == 0 else 0)
    for number, line in enumerate(lines[32:]):
        capture.request(number % 8, line, WRITENOSNPFULL, latency=8, mode=number % 3, gap=5,
                        retry=number % 3 == 0, pcrd_type=2)
    capture.end()
    capture.close_segment(log_order=True)

    # Five reads of requester 0 to one home, all retried, whose PCrdGrants overtake their
    # RetryAcks. Four grants fill the pool and the fifth is lost. The disarm drops the read
    # that waits for it.
    for line in fresh_lines(rng, 5, used):
        capture.request(0, line & ~3, READONCE, latency=20, retry=True, grant_first=True,
                        late_retry=True, pcrd_type=1, gap=40)
    capture.end()
    capture.close_segment(check_err_seq=True)

    # Armed again after that drain, with no mesh reset. Each of the first eight entries is
    # retried and must wait for its PCrdGrant, which comes after the RetryAck.
    for number, line in enumerate(fresh_lines(rng, 8, used)):
        capture.request(number, line, READSHARED, latency=20, retry=True, pcrd_type=1, gap=6)
    capture.end()
    capture.close_segment()
    return capture


def errors():
    capture = Capture("errors")
    rng = random.Random(53)
    lines = fresh_lines(rng, 24, set())

    # Lines shared by every requester, each given up by eight Evicts at the start of the
    # drain, while an unlogged snoop on a dirty line searches the shadow. The search reads
    # other rows between the Evicts of one line, so the last Evict must not take their state.
    used = set(lines)
    shared = fresh_lines(rng, 4, used)
    for line in shared:
        for requester in range(8):
            capture.request(requester, line, READCLEAN, latency=20, snoop_delay=1)
    for number, line in enumerate(lines[:20]):
        capture.request(number % 8, line, READONCE if number % 3 else READNOSNP, latency=30,
                        corrupt=number == 5)
    dirty = fresh_lines(rng, 24, used)
    for number, line in enumerate(dirty):
        capture.request(number % 8, line, READUNIQUE, latency=20, pass_dirty=True)
    sent = len(capture.scripts)
    capture.gate(wait_sent=sent, wait_done=sent, delay=20)
    capture.skip_seq(2)
    for number, line in enumerate(lines[20:]):
        capture.request(number, line, READONCE, latency=30)
    capture.end()
    capture.triggered_snoop(dirty[-1], SNPSHARED, drain=True)
    capture.close_segment(check_err_seq=True)

    # A line shared by three requesters, given up by three Evicts in the drain
    shared_line = fresh_lines(rng, 1, used)[0]
    for requester in (1, 4, 6):
        capture.request(requester, shared_line, READCLEAN, latency=20, snoop_delay=1)
    capacity_segment(capture, rng, used, snooped=True)
    capacity_segment(capture, rng, used, snooped=False)

    # The drain must also give up a dirty line that has no data while every buffer line is
    # in use
    capacity_segment(capture, rng, used, snooped=False, unlogged_store=True)

    # A clean line whose logged snoop answer carries data, which the engine does not keep.
    # STATUS.done is free, because END may be read before the stop.
    clean_line = fresh_lines(rng, 1, used)[0]
    capture.request(1, clean_line, READCLEAN, latency=20)
    capture.request(6, clean_line, READSHARED, latency=20, clean_data=True)
    capture.end()
    capture.close_segment(check_err_seq=True, status_mask=ST_ARMED | ERROR_BITS)

    # A data record followed by a NOP, by a skipped code or by END, and then by its own
    # WriteNoSnpFull. The replay stops at the control word, so neither the write nor anything
    # after it is sent, and END does not count. The mesh is reset after each case, because an
    # engine that replays the write waits for it in the drain and would stall the next case.
    for code in (CTRL_NOP, 0x9, CTRL_END):
        for number, line in enumerate(fresh_lines(rng, 4, used)):
            capture.request(number, line, READCLEAN, latency=20)
        capture.request(5, fresh_lines(rng, 1, used)[0], WRITENOSNPFULL, latency=20,
                        between=(code,))
        for number, line in enumerate(fresh_lines(rng, 4, used)):
            capture.request(number + 2, line, READSHARED, latency=20)
        capture.end()
        capture.close_segment(check_err_seq=True, mesh_reset=True)

    # A logged WriteBackFull of buffered dirty data crossed by a snoop without a record, which
    # expires and is answered from the shadow while the write-back is outstanding
    for offset in ARMED_CROSSING_OFFSETS:
        line = fresh_lines(rng, 1, used)[0]
        capture.request(5, line, READUNIQUE, latency=10, pass_dirty=True)
        capture.request(5, line, WRITEBACKFULL,
                        latency=ARMED_SNP_WAIT + capture.slot_of(line) // 2 + offset)
        capture.end()
        capture.triggered_snoop(line, SNPONCE, crossing=0)
        capture.close_segment(check_err_seq=True, snp_wait=ARMED_SNP_WAIT,
                              status_mask=ST_ARMED | ERROR_BITS)
    return capture


CROSSING_LINES = 24
CROSSING_START = -10
ARMED_SNP_WAIT = 20
ARMED_CROSSING_OFFSETS = (4, 6, 8, 10, 12)


def capacity_segment(capture, rng, used, snooped, unlogged_store=False):
    if unlogged_store:
        capture.request(3, fresh_lines(rng, 1, used)[0], MAKEUNIQUE, latency=12)

    # Every read takes a buffer line for its dirty data and keeps it, so the one after the
    # 63rd finds none free while the decoder holds the last one
    lines = fresh_lines(rng, 64, used)
    kinds = (READUNIQUE, READSHARED, READNOTSHAREDDIRTY)
    for number, line in enumerate(lines):
        capture.request(number % 8, line, kinds[number % 3], latency=30, pass_dirty=True)

    # A write that is decoded but never granted, whose line only the drain's flush frees
    capture.nop(4)
    capture.request(2, fresh_lines(rng, 1, used)[0], WRITENOSNPFULL, latency=8)
    capture.end()
    if snooped:
        capture.triggered_snoop(lines[60], SNPUNIQUE, drain=True)
    capture.close_segment(check_err_seq=True)


def snoops():
    capture = Capture("snoops", snp_wait=200)
    rng = random.Random(61)
    used = set()
    early_line, a_line, b_line = fresh_lines(rng, 3, used)
    filler = iter(fresh_lines(rng, 20, used))

    # The snoop reaches the engine about forty trace cycles before its record
    capture.request(1, early_line, READSHARED, latency=20)
    capture.request(2, early_line, READSHARED, latency=20, snoop_delay=0)
    capture.pace[len(capture.words) - 1] = (len(capture.scripts), 0, 40)

    # Two snoops that arrive in the reverse of their logged order
    capture.request(3, a_line, READSHARED, latency=20)
    capture.request(4, b_line, READSHARED, latency=20)
    capture.request(5, a_line, READSHARED, latency=20, snoop_delay=45)
    capture.request(6, b_line, READSHARED, latency=20, snoop_delay=0)
    for number in range(8):
        capture.request(number, next(filler), READCLEAN, latency=30)
    capture.end()

    # An unlogged snoop after the end of the log
    capture.triggered_snoop(next(filler), SNPSHARED)
    capture.close_segment(check_err_seq=True)

    head_wait_segment(capture, rng, used, 0xFFFF)

    # Snoops that match no record, four kept in flight, answered from the shadow while the
    # engine is disarmed and then as each wait expires
    capture.end()
    for line in fresh_lines(rng, STREAM_SNOOPS, used):
        capture.triggered_snoop(line, SNPSHARED, drain=True)
    capture.close_segment(snp_wait=0xFFFF, disarm_at_end=True,
                          status_mask=ST_ARMED | ST_BUSY | ST_DRAINING | ERROR_BITS)
    capture.end()
    for line in fresh_lines(rng, STREAM_SNOOPS, used):
        capture.triggered_snoop(line, SNPSHARED)
    capture.close_segment(snp_wait=20, check_err_seq=True)

    # The same wait with SNP_WAIT short enough that a held snoop expires within the run
    # unless the head record's snoop finds a place, and ERR_SEQ must stay 0
    head_wait_segment(capture, rng, used, HEAD_SNP_WAIT)
    return capture


HEAD_SNP_WAIT = 4000


def head_wait_segment(capture, rng, used, snp_wait):
    # Twelve later ReadUniques are ready while the head record's ReadUnique waits behind a slow
    # read on its line, and each home snoops as soon as its request arrives. An Evict of a
    # line held UC counts as one snoop but provokes none, and its retire frees room for
    # several of them in one cycle.
    later = fresh_lines(rng, 12, used)
    slow_line, evict_line, shared_line = fresh_lines(rng, 3, used)
    for requester in range(1, 8):
        capture.request(requester, shared_line, READSHARED, latency=20)
    capture.request(2, evict_line, READSHARED, latency=20)
    for number, line in enumerate(later):
        capture.request(number % 8, line, READSHARED, latency=20)
    capture.request(0, slow_line, READSHARED, latency=600)
    capture.request(1, slow_line, READUNIQUE, latency=20)
    capture.request(2, evict_line, EVICT, latency=150)
    for number, line in enumerate(later):
        capture.request((number + 1) % 8, line, READUNIQUE, latency=20)

    # A ReadUnique of a line that seven requesters share counts as seven snoops
    capture.request(0, shared_line, READUNIQUE, latency=20)
    capture.end()
    capture.close_segment(snp_wait=snp_wait, check_err_seq=True)


def disarm():
    capture = Capture("disarm")
    rng = random.Random(71)
    used = set()
    lines = fresh_lines(rng, 64, used)

    # A line made dirty by a store that the log never writes back, so the drain has no data
    # for it and gives it up with CopyBackWrData I
    capture.request(3, fresh_lines(rng, 1, used)[0], MAKEUNIQUE, latency=12)

    # A line shared by requesters 2 and 5, which a home snoops twice with SnpUnique during
    # the drain. Each holder must answer once.
    shared = fresh_lines(rng, 1, used)[0]
    capture.request(2, shared, READCLEAN, latency=8)
    capture.request(5, shared, READCLEAN, latency=8)
    for number, line in enumerate(lines):
        choice = number % 4
        if choice == 0:
            capture.request(number % 8, line, READUNIQUE, latency=40, pass_dirty=True)
        elif choice == 1:
            capture.request(number % 8, line, READSHARED, latency=40)
        elif choice == 2:
            capture.request(number % 8, line, READCLEAN, latency=40)
        else:
            capture.request(number % 8, line, READUNIQUE, latency=40)
    capture.end()
    capture.triggered_snoop(shared, SNPUNIQUE, drain=True)
    capture.triggered_snoop(shared, SNPUNIQUE, drain=True)
    capture.close_segment(incomplete=True, check_counts=False,
                          status_mask=ST_ARMED | ST_BUSY | ST_DRAINING | ERROR_BITS,
                          disarm_at_end=True, status_extra=ST_DIVERGENCE, check_err_seq=True)
    capture.triggered_snoop(lines[0] ^ 0x1, SNPSHARED, idle=True)
    capture.close_segment(armed=False, check_counts=False,
                          status_mask=ST_ARMED | ST_BUSY | ST_DRAINING | ERROR_BITS,
                          status_extra=ST_DIVERGENCE)
    drain_segments(capture, rng, used)
    return capture


def drain_segments(capture, rng, used):
    def held(count):
        for number, line in enumerate(fresh_lines(rng, count, used)):
            capture.request((number + 3) % 8, line, READCLEAN, latency=10)

    # Requesters 2 and 5 share a line. Its home completes the first drain request that it
    # takes on the line and then snoops only the holder left in its snoop filter, with the
    # snoop ahead of the Comp.
    shared = fresh_lines(rng, 1, used)[0]
    capture.request(2, shared, READCLEAN, latency=8)
    capture.request(5, shared, READCLEAN, latency=8, snoop_delay=1)
    held(6)
    capture.end()
    capture.triggered_snoop(shared, SNPUNIQUE, filtered=True)
    capture.close_segment(home_filter=True)

    # SnpMakeInvalid during the drain to a line held UD whose data is in a buffer line. The
    # lines before it keep the sweep away until the snoop has been answered.
    held(16)
    owned = fresh_lines(rng, 1, used)[0]
    capture.request(4, owned, READUNIQUE, latency=10, pass_dirty=True)
    held(4)
    capture.end()
    capture.triggered_snoop(owned, SNPMAKEINVALID, drain=True)
    capture.close_segment()

    # MakeUnique takes a line from the owner of its buffered dirty data, whose home drops that
    # data. The buffer line outlives its owner's hold on the line, so the drain gives the line
    # up without data and raises divergence.
    taken = fresh_lines(rng, 1, used)[0]
    capture.request(1, taken, READUNIQUE, latency=10, pass_dirty=True)
    capture.request(3, taken, MAKEUNIQUE, latency=10, snoop_delay=1)
    held(4)
    capture.end()
    capture.close_segment()

    # A line in SD held by requesters 1, 3 and 6 with no buffer line
    shared_dirty = fresh_lines(rng, 1, used)[0]
    capture.request(1, shared_dirty, MAKEUNIQUE, latency=10)
    capture.request(3, shared_dirty, READSHARED, latency=10, snoop_delay=1, keep_dirty=True)
    capture.request(6, shared_dirty, READSHARED, latency=10, snoop_delay=1, keep_dirty=True)
    held(4)
    capture.end()
    capture.close_segment()

    # A line in SD owned by requester 6 and shared by requester 1, with no buffer line,
    # snooped during the drain. Requester 1 answers SnpResp I and the owner sends Evict, so
    # the lost store raises no divergence.
    held(16)
    lost = fresh_lines(rng, 1, used)[0]
    capture.request(6, lost, MAKEUNIQUE, latency=10)
    capture.request(1, lost, READSHARED, latency=10, snoop_delay=1, keep_dirty=True)
    held(4)
    capture.end()
    capture.triggered_snoop(lost, SNPUNIQUE, drain=True)
    capture.close_segment()

    # A sound log whose MakeUnique leaves a line dirty with no data, so the drain raises
    # divergence with ERR_SEQ 0
    capture.request(3, fresh_lines(rng, 1, used)[0], MAKEUNIQUE, latency=10)
    held(4)
    capture.end()
    capture.close_segment(check_err_seq=True)

    # Sequence numbers from 0, so a CRC error on the first read also gives ERR_SEQ 0
    capture.seq = 0
    for number, line in enumerate(fresh_lines(rng, 4, used)):
        capture.request(number + 2, line, READCLEAN, latency=10, corrupt=number == 0)
    capture.end()
    capture.close_segment(check_err_seq=True)

    # Dirty lines whose buffered data the drain writes back while the home snoops the owner.
    # CompDBIDResp waits the slot's search time plus a delay that grows from line to line, so
    # the write-back and the answer from the shadow read the buffer in either order.
    for number, line in enumerate(fresh_lines(rng, CROSSING_LINES, used)):
        capture.request(1 + number % 7, line, READUNIQUE, latency=10, pass_dirty=True)
        capture.triggered_snoop(line, SNPONCE, drain=True,
                                crossing=capture.slot_of(line) // 2 + CROSSING_START + number)
    capture.end()
    capture.close_segment()

    # Lines held SC by two requesters. The Evict of the higher one crosses a snoop that the
    # lower one answers, and its retire lands before or after the answer's shadow write.
    for number, line in enumerate(fresh_lines(rng, CROSSING_LINES, used)):
        low = number % 4
        capture.request(low, line, READCLEAN, latency=10)
        capture.request(low + 4, line, READCLEAN, latency=10)
        capture.triggered_snoop(line, SNPONCE, drain=True,
                                crossing=capture.slot_of(line) // 2 + CROSSING_START + number)
    capture.end()
    capture.close_segment()

    # A buffer line whose owner gave the line up to another node's MakeUnique, snooped during
    # the drain. The new owner answers without data, from the shadow alone.
    held(16)
    taken = fresh_lines(rng, 1, used)[0]
    capture.request(1, taken, READUNIQUE, latency=10, pass_dirty=True)
    capture.request(3, taken, MAKEUNIQUE, latency=10, snoop_delay=1)
    held(4)
    capture.end()
    capture.triggered_snoop(taken, SNPSHARED, drain=True)
    capture.close_segment()

    # The same buffer line left behind, then a ReadShared whose home snoops the new owner. Its
    # logged SnpRespData SC_PD carries the store after MakeUnique, which the engine never held,
    # so the answer is SnpResp I and the replay diverges at that record.
    taken = fresh_lines(rng, 1, used)[0]
    capture.request(1, taken, READUNIQUE, latency=10, pass_dirty=True)
    capture.request(3, taken, MAKEUNIQUE, latency=10, snoop_delay=1)
    capture.request(5, taken, READSHARED, latency=10)
    capture.end()
    capture.close_segment(snp_wait=0xFFFF, check_err_seq=True, status_mask=ST_ARMED | ERROR_BITS)

    # The owner of that buffer line takes the line back from the new owner by MakeUnique and
    # stores. The line it gave up holds data older than both stores, so it counts for none of
    # three endings: a record's SnpRespData for a ReadShared (answered SnpResp I, divergence at
    # that record), a snoop answered from the shadow during the drain (SnpResp I from the
    # owner), and the drain's write-back (Resp I without data, divergence with ERR_SEQ 0).
    for ending in ("record", "shadow", "drain"):
        capture.seq = 0
        if ending == "shadow":
            held(16)
        taken = fresh_lines(rng, 1, used)[0]
        capture.request(1, taken, READUNIQUE, latency=10, pass_dirty=True)
        capture.request(3, taken, MAKEUNIQUE, latency=10, snoop_delay=1)
        capture.request(1, taken, MAKEUNIQUE, latency=10, snoop_delay=1)
        if ending == "record":
            capture.request(5, taken, READSHARED, latency=10)
        elif ending == "shadow":
            held(4)
        capture.end()
        if ending == "record":
            capture.close_segment(snp_wait=0xFFFF, node_base=0x40, check_err_seq=True,
                                  status_mask=ST_ARMED | ERROR_BITS)
        elif ending == "shadow":
            capture.triggered_snoop(taken, SNPSHARED, drain=True)
            capture.close_segment(snp_wait=0xFFFF, node_base=0x40)
        else:
            capture.close_segment(snp_wait=0xFFFF, node_base=0x40, check_err_seq=True)

    # A buffer line given up by its owner's SnpResp I to another node's MakeUnique, which then
    # writes the line back. Once that answer has left, ReadUniques with dirty data reserve
    # lines again, one of them the line just freed, and no later snoop answer comes before
    # the drain. The drain writes back each of their lines with its buffered data.
    taken = fresh_lines(rng, 1, used)[0]
    capture.request(1, taken, READUNIQUE, latency=10, pass_dirty=True)
    capture.request(3, taken, MAKEUNIQUE, latency=10, snoop_delay=1)
    capture.request(3, taken, WRITEBACKFULL, latency=10)
    count = sum(1 for segment, _ in capture.scripts if segment == capture.segment)
    capture.gate(wait_sent=count, wait_done=count, delay=10)
    for number, line in enumerate(fresh_lines(rng, 3, used)):
        capture.request(4 + number, line, READUNIQUE, latency=10, pass_dirty=True)
    capture.end()
    capture.close_segment()


def regs():
    capture = Capture("regs", node_base=0x25)
    rng = random.Random(83)
    for number, line in enumerate(fresh_lines(rng, 12, set())):
        capture.request(number % 8, line, READSHARED if number % 2 else READNOSNP, latency=12)
    capture.end()
    capture.close_segment()
    return capture


def reset_mesh():
    capture = Capture("reset_mesh")
    rng = random.Random(97)
    used = set()

    # Traffic that the mesh reset cuts
    for number, line in enumerate(fresh_lines(rng, 48, used)):
        capture.request(number % 8, line, READSHARED if number % 3 else READUNIQUE, latency=30,
                        pass_dirty=number % 5 == 0)
    capture.end()
    capture.close_segment(incomplete=True, check_counts=False, status_mask=0)

    # Full replay after the last reset, sequence numbers from zero
    capture.reset_mesh_side()
    for number, line in enumerate(fresh_lines(rng, 24, used)):
        capture.request(number % 8, line, READSHARED if number % 2 else READONCE, latency=20)
    capture.end()
    capture.close_segment()
    return capture


def reset_trace():
    capture = Capture("reset_trace")
    rng = random.Random(101)
    lines = fresh_lines(rng, 160, set())
    position = 0
    for window in range(8):
        count = 72 if window == 0 else 10
        for line in lines[position:position + count]:
            capture.request(position % 8, line, READSHARED if position % 2 else READONCE,
                            latency=60)
            position += 1

        # Trace reset lands in this run of NOP words, after every earlier request has left
        capture.gate(wait_sent=position, delay=2)
        capture.nop(12)
    for line in lines[position:]:
        capture.request(position % 8, line, READCLEAN, latency=20)
        position += 1
    capture.end()
    capture.close_segment()

    # Short replays, each armed just after a trace reset that came while the engine was idle
    used = set(lines)
    for step in range(7):
        for number, line in enumerate(fresh_lines(rng, 8, used)):
            capture.request((number + step) % 8, line, READSHARED if number % 2 else READONCE,
                            latency=20)
        capture.end()
        capture.close_segment()
    return capture


def reset_apb_all():
    capture = Capture("reset_apb_all")
    rng = random.Random(107)
    used = set()

    # Replay that must survive APB resets
    for number, line in enumerate(fresh_lines(rng, 64, used)):
        capture.request(number % 8, line, READSHARED if number % 2 else READONCE, latency=40)
    capture.end()
    capture.close_segment()

    # Traffic cut by all resets together, then a clean replay
    capture.reset_mesh_side()
    for number, line in enumerate(fresh_lines(rng, 40, used)):
        capture.request(number % 8, line, READUNIQUE if number % 4 == 0 else READSHARED,
                        latency=30, pass_dirty=number % 8 == 0)
    capture.end()
    capture.close_segment(incomplete=True, check_counts=False, status_mask=0)
    capture.reset_mesh_side()
    for number, line in enumerate(fresh_lines(rng, 16, used)):
        capture.request(number % 8, line, READCLEAN, latency=20)
    capture.end()
    capture.close_segment()
    return capture


SCENARIOS = dict(workload=workload, idle=idle, race=race, writes=writes, retry=retry,
                 errors=errors, snoops=snoops, disarm=disarm, regs=regs, reset_mesh=reset_mesh,
                 reset_trace=reset_trace, reset_apb_all=reset_apb_all)


# OUTPUT

def write_cases(name, capture, folder, command):
    requests, snoop_list, segments = replay(capture)
    entries = []
    for segment in segments:
        entries.append(pack(EXP_SEG, **segment))
    for word, (wait_sent, wait_done, delay) in sorted(capture.pace.items()):
        entries.append(pack(EXP_PACE, kind=EXP_KIND_PACE, word=word, wait_sent=wait_sent,
                            wait_done=wait_done, delay=delay))
    for request in requests:
        entries.append(pack(EXP_REQ, **request))
    for snoop in snoop_list:
        entries.append(pack(EXP_SNP, **snoop))
    entries.append(pack(EXP_SEG, kind=EXP_KIND_END))

    header = f"// generated by {command}\n"
    with open(folder / f"{name}.log.hex", "w") as log_file:
        log_file.write(header)
        for word in capture.words:
            log_file.write(f"{word:064x}\n")
    with open(folder / f"{name}.exp.hex", "w") as exp_file:
        exp_file.write(header)
        for entry in entries:
            exp_file.write(f"{entry:0128x}\n")
    return requests, snoop_list, segments


def summary(name, capture, requests, snoop_list, segments):
    lines = [f"{name}: {len(capture.words)} log words, {len(requests)} requests, "
             f"{len(snoop_list)} snoops"]
    for segment in segments:
        lines.append(f"  segment {segment['segment']}: status {segment['status_value']:#06x} "
                     f"of mask {segment['status_mask']:#06x}, REQ_COUNT {segment['req_count']}, "
                     f"ERR_SEQ {segment['err_seq']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    command = "python3 model/cre_ref.py --out tests/cases"
    for name, build in SCENARIOS.items():
        if arguments.only and name not in arguments.only:
            continue
        capture = build()
        requests, snoop_list, segments = write_cases(name, capture, folder, command)
        if not arguments.quiet:
            print(summary(name, capture, requests, snoop_list, segments))


if __name__ == "__main__":
    main()
