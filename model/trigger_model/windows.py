# Window cutter and input tables

from .frames import tower_codes, tower_energy, tower_index, tower_time

WINDOW = 9
CHANNELS = 5
HALF = WINDOW // 2


def window_towers(window_view, eta, phi):
    return [[window_view[tower_index(eta - HALF + row, phi - HALF + column)]
             for column in range(WINDOW)] for row in range(WINDOW)]


def tower_activations(word, input_table):
    # A masked tower gives zero activations. A received tower goes through the
    # tables even when all its codes are zero.
    if word is None:
        return [0] * CHANNELS
    return [input_table[channel][code] for channel, code in enumerate(tower_codes(word))]


def window_activations(window_view, eta, phi, input_table):
    return [[tower_activations(word, input_table) for word in row]
            for row in window_towers(window_view, eta, phi)]


def window_energy(window_view, eta, phi):
    return sum(tower_energy(word) for row in window_towers(window_view, eta, phi)
               for word in row if word is not None)


def window_sums(window_view, eta, phi):
    towers = [word for row in window_towers(window_view, eta, phi) for word in row if word is not None]
    energy = sum(tower_energy(word) for word in towers)
    weighted = sum(tower_energy(word) * tower_time(word) for word in towers)
    return energy, weighted


def weighted_time(energy, weighted):
    # Mean time code in sixteenths, rounded half up
    if energy == 0:
        return 0
    return (16 * weighted + energy // 2) // energy


def window_time(window_view, eta, phi):
    return weighted_time(*window_sums(window_view, eta, phi))
