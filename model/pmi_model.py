"""Bit-exact reference model of Lacquer-PMI, in Python integers only."""

from dataclasses import dataclass, field
from typing import NamedTuple


# Complex integers

class Cx(NamedTuple):
    re: int
    im: int


ZERO = Cx(0, 0)


def cadd(x, y):
    return Cx(x.re + y.re, x.im + y.im)


def cmul(x, y):
    return Cx(x.re * y.re - x.im * y.im, x.re * y.im + x.im * y.re)


def cconj(x):
    return Cx(x.re, -x.im)


def cshift(x, n):
    return Cx(x.re >> n, x.im >> n)


def jpow(x, d):
    """x multiplied by j**d."""
    d %= 4
    if d == 0:
        return x
    if d == 1:
        return Cx(-x.im, x.re)
    if d == 2:
        return Cx(-x.re, -x.im)
    return Cx(x.im, -x.re)


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def csat(x, bits):
    return Cx(sat(x.re, bits), sat(x.im, bits))


def conj_sat(x, bits):
    return Cx(x.re, sat(-x.im, bits))


def clamp(v, low, high):
    return max(low, min(high, v))


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


MAX20 = (1 << 19) - 1


# Configuration

SUPPORTED = ((2, 2, 1), (2, 4, 1), (2, 8, 1), (2, 2, 2), (2, 4, 2),
             (4, 2, 1), (4, 4, 1), (4, 2, 2))


@dataclass(frozen=True)
class Config:
    ng: int
    n1: int
    n2: int
    s: int
    rank_limit: int

    @classmethod
    def from_word(cls, word):
        config = cls(ng=word & 7, n1=(word >> 4) & 15, n2=(word >> 8) & 3,
                     s=(word >> 16) & 15, rank_limit=(word >> 24) & 7)
        if not config.supported():
            raise ValueError(f"unsupported configuration word {word:08x}")
        return config

    def supported(self):
        return ((self.ng, self.n1, self.n2) in SUPPORTED and 1 <= self.s <= 14
                and 1 <= self.rank_limit <= 4)

    @property
    def word(self):
        return self.ng | self.n1 << 4 | self.n2 << 8 | self.s << 16 | self.rank_limit << 24

    @property
    def ports(self):
        return 2 * self.ng * self.n1 * self.n2

    @property
    def block_ports(self):
        return self.n1 * self.n2

    @property
    def log2_ports(self):
        return self.ports.bit_length() - 1

    @property
    def m_count(self):
        return 4 * self.n2 if self.n2 == 2 else 1

    @property
    def beam_count(self):
        return 4 * self.n1 * self.m_count

    @property
    def group_beams(self):
        return self.n1 * self.n2

    @property
    def candidates(self):
        return 2 * self.n1 * self.n2

    # port numbering
    def block(self, a):
        return a // self.block_ports

    def element(self, a):
        return a % self.block_ports

    def polarization(self, a):
        return self.block(a) % 2


@dataclass(frozen=True)
class Rho:
    mant: int
    exp: int

    @classmethod
    def from_word(cls, word):
        return cls(mant=word & 0xFFFF, exp=(word >> 16) & 63)

    @property
    def word(self):
        return self.mant | self.exp << 16


# Beams and co-phases

def beam_phase(config, l, m, e):
    """Phase of beam (l, m) at element e, in steps of 2*pi/32."""
    phase = l * (e // config.n2) * (8 // config.n1)
    if config.n2 == 2:
        phase += m * (e % config.n2) * 4
    return phase % 32


def beam_of_index(config, beta):
    return beta // config.m_count, beta % config.m_count


def cophase_of_index(config, h):
    """Co-phase index h to (n, p) with p = (p1, ..., p(Ng-1))."""
    n = h % 4
    p = tuple((h >> (2 + 2 * i)) & 3 for i in range(config.ng - 1))
    return n, p


def panel_cophases(config):
    """Every inter-panel co-phase p, in increasing co-phase index."""
    return [tuple((i >> (2 * g)) & 3 for g in range(config.ng - 1))
            for i in range(4 ** (config.ng - 1))]


def cophase_index(n, p):
    return n + sum(pg << (2 + 2 * i) for i, pg in enumerate(p))


def block_cophases(config, n, p):
    """epsilon(k) for every polarization block k."""
    panel = (0,) + tuple(p)
    eps = []
    for g in range(config.ng):
        eps.append(panel[g])
        eps.append((n + panel[g]) % 4)
    return eps


# Twiddle table and rotation

QUARTER_COS = (512, 502, 473, 426, 362, 284, 196, 100, 0)


def _cos_entry(k):
    k %= 32
    if k <= 8:
        return QUARTER_COS[k]
    if k <= 16:
        return -QUARTER_COS[16 - k]
    if k <= 24:
        return -QUARTER_COS[k - 16]
    return QUARTER_COS[32 - k]


COS = tuple(_cos_entry(k) for k in range(32))
SIN = tuple(COS[(8 - k) % 32] for k in range(32))


def rot(x, k):
    c = COS[k % 32]
    s = SIN[k % 32]
    return Cx((x.re * c - x.im * s) >> 9, (x.re * s + x.im * c) >> 9)


# Estimates and the Gram matrix

BEAT_DATA_MASK = (1 << 128) - 1


def parse_beat(data):
    """Four antenna samples (I, Q) of one beat."""
    return [Cx(signed(data >> (32 * i), 16), signed(data >> (32 * i + 16), 16)) for i in range(4)]


def port_product(ha, hb):
    """conj(h_a) . h_b over four antennas, exact."""
    re = sum(a.re * b.re + a.im * b.im for a, b in zip(ha, hb))
    im = sum(a.re * b.im - a.im * b.re for a, b in zip(ha, hb))
    return Cx(re, im)


@dataclass
class Gram:
    entries: list          # entries[a][b] for a <= b, None below the diagonal
    d: int                 # largest diagonal value written
    gsh: int
    overflow: bool

    def entry(self, a, b):
        return self.entries[a][b] if a <= b else cconj(self.entries[b][a])


def accumulate_gram(ports, elements):
    """elements: list of elements, each a list of `ports` beats (data words)."""
    entries = [[None] * ports for _ in range(ports)]
    d = 0
    overflow = False

    for index, beats in enumerate(elements):
        samples = [parse_beat(data) for data in beats]
        for a in range(ports):
            for b in range(a, ports):
                product = cshift(port_product(samples[a], samples[b]), 7)
                if index == 0:
                    value = product
                else:
                    total = cadd(entries[a][b], product)
                    value = csat(total, 32)
                    overflow |= value != total
                entries[a][b] = value
                if a == b:
                    d = max(d, value.re)

    gsh = max(0, d.bit_length() - 15)
    return Gram(entries, d, gsh, overflow)


def normalize(gram):
    """g' = clamp(G >>> gsh, -32767, 32767), same triangle layout as G."""
    ports = len(gram.entries)
    out = [[None] * ports for _ in range(ports)]
    for a in range(ports):
        for b in range(a, ports):
            g = cshift(gram.entries[a][b], gram.gsh)
            out[a][b] = Cx(clamp(g.re, -32767, 32767), clamp(g.im, -32767, 32767))
    return out


def norm_entry(gn, a, b):
    return gn[a][b] if a <= b else cconj(gn[b][a])


# Layer 1: block forms of one beam

@dataclass
class BlockForms:
    bd: list               # 2Ng real
    bo: dict               # (k, k') with k < k' -> Cx
    turns: dict = field(default_factory=dict)

    def f(self, k, kk):
        if k == kk:
            return Cx(self.bd[k], 0)
        if k < kk:
            return self.bo[(k, kk)]
        return cconj(self.bo[(kk, k)])

    def turned(self, k, kk, d):
        """j**d * F(k, k'), tabulated once per beam."""
        if (k, kk) not in self.turns:
            value = self.f(k, kk)
            self.turns[(k, kk)] = tuple(jpow(value, i) for i in range(4))
        return self.turns[(k, kk)][d % 4]


def block_forms(config, gn, beta):
    l, m = beam_of_index(config, beta)
    phases = [beam_phase(config, l, m, e) for e in range(config.block_ports)]
    blocks = 2 * config.ng
    bd = [0] * blocks
    bo = {(k, kk): ZERO for k in range(blocks) for kk in range(k + 1, blocks)}

    for a in range(config.ports):
        ka = config.block(a)
        ea = config.element(a)
        for b in range(a, config.ports):
            kb = config.block(b)
            g = gn[a][b]
            if a == b:
                bd[ka] += g.re
                continue
            y = rot(g, phases[config.element(b)] - phases[ea])
            if ka == kb:
                bd[ka] += 2 * y.re
            else:
                bo[(ka, kb)] = cadd(bo[(ka, kb)], y)

    return BlockForms(bd, bo)


# Layer 1: co-phasing

@dataclass
class CophaseSums:
    pe: int
    po: int
    q: Cx


def cophase_sums(config, forms, p):
    panel = (0,) + tuple(p)
    pe = 0
    po = 0
    q_re = 0
    q_im = 0
    for g in range(config.ng):
        pe += forms.bd[2 * g]
        po += forms.bd[2 * g + 1]
        for h in range(config.ng):
            d = panel[h] - panel[g]
            term = forms.turned(2 * g, 2 * h + 1, d)
            q_re += term.re
            q_im += term.im
            if g < h:
                pe += 2 * forms.turned(2 * g, 2 * h, d).re
                po += 2 * forms.turned(2 * g + 1, 2 * h + 1, d).re
    return CophaseSums(pe, po, Cx(q_re, q_im))


def column_score(sums, n):
    return sums.pe + sums.po + 2 * jpow(sums.q, n).re


@dataclass
class Winner:
    beta: int
    l: int
    m: int
    n: int
    p: tuple
    h: int
    score: int
    t00: int
    t01: Cx
    t11: int

    @property
    def key(self):
        return self.beta * 256 + self.h

    @property
    def sigma(self):
        return 1 if self.n >= 2 else 0


def layer1(config, gn):
    """Best rank-1 column over all beams and co-phases, smallest key on ties."""
    best = None
    for beta in range(config.beam_count):
        forms = block_forms(config, gn, beta)
        for p in panel_cophases(config):
            sums = cophase_sums(config, forms, p)
            for n in range(4):
                score = column_score(sums, n)
                if best is None or score > best[0]:
                    best = (score, beta, n, p, sums)

    score, beta, n, p, sums = best
    l, m = beam_of_index(config, beta)
    jq = jpow(sums.q, n)
    return Winner(beta=beta, l=l, m=m, n=n, p=p, h=cophase_index(n, p), score=score,
                  t00=score, t01=Cx(sums.pe - sums.po, -2 * jq.im),
                  t11=sums.pe + sums.po - 2 * jq.re)


# Candidate table

def candidate(config, winner, j):
    """Candidate j as (l, m, n): group beam u = j div 2, co-phase n1 + 2s."""
    u, s = divmod(j, 2)
    a, c = divmod(u, config.n2)
    l = (winner.l + 4 * a) % (4 * config.n1)
    m = (winner.m + 4 * c) % (4 * config.n2) if config.n2 == 2 else 0
    return l, m, (winner.n + 2 * s) % 4


def group_beam(config, winner, u):
    l, m, _ = candidate(config, winner, 2 * u)
    return l, m


def table_pairs(config):
    """Beam pairs (u, v) of the table passes, in pass order."""
    nbg = config.group_beams
    return [(u, v) for u in range(nbg) for v in range(u, nbg) if (u, v) != (0, 0)]


def pair_accumulators(config, gn, winner, u, v):
    """A[r][r'] for beam pair (u, v), over all ordered port pairs."""
    eps = block_cophases(config, winner.n, winner.p)
    lu, mu = group_beam(config, winner, u)
    lv, mv = group_beam(config, winner, v)
    phase_u = [beam_phase(config, lu, mu, e) for e in range(config.block_ports)]
    phase_v = [beam_phase(config, lv, mv, e) for e in range(config.block_ports)]
    acc = [[ZERO, ZERO], [ZERO, ZERO]]

    for a in range(config.ports):
        ka = config.block(a)
        for b in range(config.ports):
            kb = config.block(b)
            x = norm_entry(gn, a, b)
            kappa = (phase_v[config.element(b)] - phase_u[config.element(a)]
                     + 8 * (eps[kb] - eps[ka])) % 32
            ra = ka % 2
            rb = kb % 2
            acc[ra][rb] = cadd(acc[ra][rb], rot(x, kappa))

    return acc


def candidate_table(config, gn, winner):
    """T[(i, j)] for i <= j < NC."""
    table = {(0, 0): Cx(winner.t00, 0), (0, 1): winner.t01, (1, 1): Cx(winner.t11, 0)}
    for u, v in table_pairs(config):
        acc = pair_accumulators(config, gn, winner, u, v)
        for s in range(2):
            for t in range(2):
                i = 2 * u + s
                j = 2 * v + t
                if i > j:
                    continue
                total = acc[0][0]
                total = cadd(total, jpow(acc[0][1], 2 * t))
                total = cadd(total, jpow(acc[1][0], 2 * s))
                total = cadd(total, jpow(acc[1][1], 2 * (s + t)))
                table[(i, j)] = total
    return table


# Scaled table values

def scale_shift(config, rho, gsh):
    return rho.exp + config.log2_ports - gsh - 6


class ScaledTable:
    """x(i, j) = sat20(T[i][j] * rho_nu >>> sh), mirrored below the diagonal."""

    def __init__(self, table, rho_nu, sh):
        self.table = table
        self.rho_nu = rho_nu
        self.sh = sh

    def _scale(self, v):
        v *= self.rho_nu
        v = v >> self.sh if self.sh >= 0 else v << -self.sh
        return sat(v, 20)

    def __call__(self, i, j):
        if i > j:
            return conj_sat(self(j, i), 20)
        t = self.table[(i, j)]
        return Cx(self._scale(t.re), self._scale(t.im))


# Codeword masks

RANK2_OFFSETS = {
    (2, 1): ((0, 0), (1, 0)),
    (4, 1): ((0, 0), (1, 0), (2, 0), (3, 0)),
    (8, 1): ((0, 0), (1, 0), (2, 0), (3, 0)),
    (2, 2): ((0, 0), (1, 0), (0, 1), (1, 1)),
    (4, 2): ((0, 0), (1, 0), (0, 1), (2, 0)),
}

RANK34_OFFSETS = {
    (2, 1): ((1, 0),),
    (4, 1): ((1, 0), (2, 0), (3, 0)),
    (8, 1): ((1, 0), (2, 0), (3, 0), (4, 0)),
    (2, 2): ((1, 0), (0, 1), (1, 1)),
    (4, 2): ((1, 0), (0, 1), (1, 1), (2, 0)),
}


def rank_offsets(config, rank):
    table = RANK2_OFFSETS if rank == 2 else RANK34_OFFSETS
    return table[(config.n1, config.n2)]


def col(config, offset, s):
    """Candidate index of col(o, s)."""
    a = offset[0] % config.n1
    c = offset[1] % config.n2
    return 2 * (a * config.n2 + c) + s


def codeword_roles(rank, sigma, k):
    """Columns (offset, s) of the codewords with layer 1, role 0 then role 1."""
    neg = (-k[0], -k[1])
    zero = (0, 0)
    if rank == 2:
        return [[(zero, 0), (k if sigma == 0 else neg, 1)]]
    if rank == 3 and sigma == 0:
        return [[(zero, 0), (k, 0), (zero, 1)], [(zero, 0), (neg, 0), (neg, 1)]]
    if rank == 3:
        return [[(zero, 0), (zero, 1), (k, 1)]]
    return [[(zero, 0), (k, 0), (zero, 1), (k, 1)], [(zero, 0), (neg, 0), (neg, 1), (zero, 1)]]


def codewords(config, rank, sigma):
    """Mask bit 4*role + t -> set of candidate columns."""
    words = {}
    for t, k in enumerate(rank_offsets(config, rank)):
        for role, columns in enumerate(codeword_roles(rank, sigma, k)):
            words[4 * role + t] = frozenset(col(config, o, s) for o, s in columns)
    return words


def initial_mask(config, rank, sigma):
    mask = 0
    for bit in codewords(config, rank, sigma):
        mask |= 1 << bit
    return mask


# Capacity

def log_capacity(s):
    """log2(s / 64) with 8 fraction bits by the leading-one method."""
    e = s.bit_length() - 1
    return 256 * (e - 6) + ((s - (1 << e)) << 8 >> e)


# Layers 2 to 4

@dataclass
class Step:
    scores: dict           # candidate j -> s
    winner: int
    s: int


@dataclass
class Hypothesis:
    rank: int
    columns: list
    capacity: int
    mask: int
    d0: int
    minv: list
    steps: list = field(default_factory=list)


def run_hypothesis(config, rho, gsh, winner, table, rank):
    x = ScaledTable(table, rho.mant // rank, scale_shift(config, rho, gsh))

    d0 = clamp(64 + x(0, 0).re, 64, MAX20)
    minv = [[Cx((1 << 26) // d0, 0)]]
    hyp = Hypothesis(rank=rank, columns=[0], capacity=log_capacity(d0), mask=0, d0=d0, minv=minv)
    if rank == 1:
        return hyp

    words = codewords(config, rank, winner.sigma)
    hyp.mask = initial_mask(config, rank, winner.sigma)

    while len(hyp.columns) < rank:
        k = len(hyp.columns)
        valid = set()
        for bit, columns in words.items():
            if hyp.mask >> bit & 1:
                valid |= columns

        # scoring
        scores = {}
        best = None
        for j in range(config.candidates):
            if j in hyp.columns or j not in valid:
                continue
            b = [x(c, j) for c in hyp.columns]
            u = []
            for i in range(k):
                total = ZERO
                for l in range(k):
                    total = cadd(total, cmul(minv[i][l], b[l]))
                u.append(csat(cshift(total, 14), 20))
            q = sum(bi.re * ui.re + bi.im * ui.im for bi, ui in zip(b, u)) >> 12
            s = clamp(64 + x(j, j).re - q, 64, MAX20)
            scores[j] = s
            if best is None or s > best[1]:
                best = (j, s, u)

        # fold
        j, s, u = best
        y = (1 << 26) // s
        v = [csat(cshift(Cx(y * ui.re, y * ui.im), 12), 22) for ui in u]
        grown = [[ZERO] * (k + 1) for _ in range(k + 1)]
        for i in range(k):
            for l in range(i, k):
                entry = csat(cadd(minv[i][l], cshift(cmul(v[i], cconj(u[l])), 12)), 22)
                if i == l:
                    entry = Cx(entry.re, 0)
                grown[i][l] = entry
                grown[l][i] = conj_sat(entry, 22)
            grown[i][k] = csat(Cx(-v[i].re, -v[i].im), 22)
            grown[k][i] = conj_sat(grown[i][k], 22)
        grown[k][k] = Cx(y, 0)
        minv = grown

        hyp.steps.append(Step(scores=scores, winner=j, s=s))
        hyp.columns.append(j)
        hyp.capacity += log_capacity(s)
        for bit, columns in words.items():
            if j not in columns:
                hyp.mask &= ~(1 << bit)

    hyp.minv = minv
    return hyp


# Report

@dataclass
class Report:
    rank: int
    capacity: int
    overflow: bool
    gsh: int
    i11: int
    i12: int
    i13: int
    i14: tuple             # (p1, p2, p3), zeros beyond Ng - 1
    i2: int
    columns: tuple         # candidate columns of layers 2, 3, 4 (0 when absent)

    def words(self, sequence):
        w0 = (sequence & 0xFF) | self.rank << 8 | int(self.overflow) << 11 | self.gsh << 12
        w0 |= self.capacity << 16
        w1 = self.i11 | self.i12 << 8 | self.i13 << 12 | self.i2 << 24
        w1 |= self.i14[0] << 16 | self.i14[1] << 18 | self.i14[2] << 20
        w1 |= self.columns[0] << 32 | self.columns[1] << 36 | self.columns[2] << 40
        return w0, w1


def choose_rank(hypotheses):
    best = hypotheses[0]
    for hyp in hypotheses[1:]:
        if hyp.capacity > best.capacity:
            best = hyp
    return best


def rebuild_report(config, gram, winner, hyp):
    i14 = tuple(winner.p) + (0,) * (4 - config.ng)
    columns = tuple(hyp.columns[1:]) + (0,) * (4 - hyp.rank)
    common = dict(rank=hyp.rank, capacity=hyp.capacity, overflow=gram.overflow, gsh=gram.gsh,
                  i14=i14, columns=columns)
    if hyp.rank == 1:
        return Report(i11=winner.l, i12=winner.m, i13=0, i2=winner.n, **common)

    bit = (hyp.mask & -hyp.mask).bit_length() - 1
    role, t = divmod(bit, 4)
    k = rank_offsets(config, hyp.rank)[t]
    moved = role == 1 or (hyp.rank == 2 and winner.sigma == 1)
    l = winner.l
    m = winner.m
    if moved:
        l = (l - 4 * k[0]) % (4 * config.n1)
        m = (m - 4 * k[1]) % (4 * config.n2) if config.n2 == 2 else 0
    return Report(i11=l, i12=m, i13=t, i2=winner.n - 2 * winner.sigma, **common)


# Subband

@dataclass
class Result:
    config: Config
    rho: Rho
    gram: Gram
    normalized: list
    winner: Winner
    table: dict
    hypotheses: list       # index 0 is rank 1
    report: Report

    def words(self, sequence):
        return self.report.words(sequence)


def split_elements(config, beats):
    data = [beat & BEAT_DATA_MASK for beat in beats]
    if len(data) != config.ports * config.s:
        raise ValueError(f"subband needs {config.ports * config.s} beats, got {len(data)}")
    return [data[i:i + config.ports] for i in range(0, len(data), config.ports)]


def subband(config_word, rho_word, beats):
    """One well-framed subband of P*S beats (est_last in bit 128 is ignored)."""
    config = Config.from_word(config_word)
    rho = Rho.from_word(rho_word)
    gram = accumulate_gram(config.ports, split_elements(config, beats))
    gn = normalize(gram)
    winner = layer1(config, gn)
    table = candidate_table(config, gn, winner)
    hypotheses = [run_hypothesis(config, rho, gram.gsh, winner, table, rank)
                  for rank in range(1, config.rank_limit + 1)]
    report = rebuild_report(config, gram, winner, choose_rank(hypotheses))
    return Result(config, rho, gram, gn, winner, table, hypotheses, report)


# Stream framing

@dataclass
class Framed:
    config_word: int
    rho_word: int
    beats: list
    discarded: bool = False
    reason: str = ""       # early, missing or incomplete when discarded


def frame_stream(segments):
    """Split (config_word, rho_word, beats) segments into subbands by est_last.

    A beat is a 129-bit word with est_last in bit 128. The configuration of a subband is
    the one of the segment that holds its first beat.
    """
    framed = []
    current = None
    for config_word, rho_word, beats in segments:
        for beat in beats:
            last = bool(beat >> 128 & 1)
            if current is None:
                config = Config.from_word(config_word)
                current = Framed(config_word, rho_word, [])
                expected = config.ports * config.s
            current.beats.append(beat)
            index = len(current.beats) - 1
            if not current.discarded and last and index < expected - 1:
                current.discarded = True
                current.reason = "early"
            elif not current.discarded and not last and index == expected - 1:
                current.discarded = True
                current.reason = "missing"
            if last:
                framed.append(current)
                current = None
    if current is not None:
        current.discarded = True
        current.reason = "incomplete"
        framed.append(current)
    return framed


def stream_results(segments):
    """Result for every well-framed subband, None for a discarded one."""
    return [None if f.discarded else subband(f.config_word, f.rho_word, f.beats)
            for f in frame_stream(segments)]


def run_stream(segments):
    """Report words (W0, W1, ...) of a stream, sequence numbers from 0."""
    words = []
    sequence = 0
    for result in stream_results(segments):
        if result is None:
            continue
        words.extend(result.words(sequence))
        sequence += 1
    return words
