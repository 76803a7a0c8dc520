# Event processing from lane verdicts to output frames

from dataclasses import dataclass

from .calibration import calibrate
from .frames import PHI_COLUMNS
from .network import score_window
from .output import output_frames
from .ranking import Jet, errored_jet, rank
from .seeds import bad_lane_mask, find_seeds, neighbourhood_lanes, tower_views, view_energies
from .windows import window_activations, window_sums, weighted_time


@dataclass
class Settings:
    lane_enable: int
    edge_rows: int
    seed_threshold: int


@dataclass
class WindowResult:
    rank: int
    eta: int
    phi: int
    seed_energy: int
    errored: bool
    activations: list
    layers: dict
    window_energy: int
    weighted_sum: int
    time: int
    jet: Jet


@dataclass
class EventResult:
    bad_mask: int
    seeds: list
    windows: list
    ranked: list
    frames: list


def process_event(verdicts, settings, weights, event_number, bank):
    seed_view, window_view = tower_views(verdicts, settings.lane_enable, settings.edge_rows)
    bad_mask = bad_lane_mask(verdicts, settings.lane_enable)
    seeds = find_seeds(view_energies(seed_view), settings.seed_threshold)

    # score every seed window, errored ones too
    windows = []
    for seed_rank, (index, energy) in enumerate(seeds):
        eta, phi = divmod(index, PHI_COLUMNS)
        activations = window_activations(window_view, eta, phi, weights.input_table)
        layers = score_window(activations, weights)
        energy_window, weighted = window_sums(window_view, eta, phi)
        time = weighted_time(energy_window, weighted)
        errored = any(bad_mask >> lane & 1 for lane in neighbourhood_lanes(eta, phi))
        if errored:
            jet = errored_jet(index)
        else:
            jet = Jet(seed_index=index, valid=True, eta=eta, phi=phi, score=layers["score"][0],
                      calibrated=calibrate(weights.gain, eta, energy_window),
                      window_energy=energy_window, seed_energy=energy,
                      time=time)
        windows.append(WindowResult(seed_rank, eta, phi, energy, errored, activations, layers,
                                    energy_window, weighted, time, jet))

    # rank and pack
    ranked = rank([window.jet for window in windows])
    frames = output_frames(event_number, bad_mask != 0, bank, ranked)
    return EventResult(bad_mask=bad_mask, seeds=seeds, windows=windows, ranked=ranked, frames=frames)
