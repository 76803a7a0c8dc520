# Jets and ranking

from dataclasses import dataclass

OUTPUT_JETS = 8


@dataclass
class Jet:
    seed_index: int = None
    valid: bool = False
    error: bool = False
    eta: int = 0
    phi: int = 0
    score: int = 0
    calibrated: int = 0
    window_energy: int = 0
    seed_energy: int = 0
    time: int = 0


EMPTY = Jet()


def errored_jet(seed_index):
    return Jet(seed_index=seed_index, error=True)


def rank_key(jet):
    index = jet.seed_index if jet.seed_index is not None else 1 << 16
    score = jet.score if jet.valid else 0
    calibrated = jet.calibrated if jet.valid else 0
    return (not jet.valid, not jet.error, -score, -calibrated, index)


def rank(jets):
    return sorted(jets, key=rank_key)
