# ----------------------------------------------------------------------------
# discriminator.py  Epoch errors, bump-jump and loop filters
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from records import TYPE_E1C, s32, u32

EPOCH_READY_DELAY = 5
GRANT_SPACING     = 9
GRANT_TO_EFFECT   = 13
CODE_RATE_NOMINAL = 1 << 27
CARRIER_AID       = 2_788_940

VE_I, VE_Q, E_I, E_Q, P_I, P_Q, L_I, L_Q, VL_I, VL_Q = range(10)


@dataclass
class Gains:
    carr_k1:    int
    carr_k2:    int
    code_k1:    int
    code_k2:    int
    disc_shift: int


@dataclass
class Update:
    carrier_rate: int
    code_rate:    int
    freq_state:   int
    code_state:   int
    bj_counter:   int
    jump:         int
    e_carr:       int
    e_code:       int
    powers:       tuple


def scale(value, shift):
    return max(-32768, min(32767, value >> shift))


def discriminate(epoch, gains):
    """Update for an epoch record (finished accumulators and loop states)."""
    a = [scale(value, gains.disc_shift) for value in epoch.acc]

    # Powers and errors
    power_ve = a[VE_I] ** 2 + a[VE_Q] ** 2
    power_p  = a[P_I] ** 2 + a[P_Q] ** 2
    power_vl = a[VL_I] ** 2 + a[VL_Q] ** 2
    e_carr = a[P_Q] if a[P_I] >= 0 else -a[P_Q]
    e_code = s32(((a[E_I] - a[L_I]) * a[P_I] + (a[E_Q] - a[L_Q]) * a[P_Q]) >> 16)

    # Loop filters, code loop carrier aided
    freq_state   = s32(epoch.freq_state + ((e_carr * gains.carr_k2) >> 8))
    carrier_rate = s32(freq_state + ((e_carr * gains.carr_k1) >> 8))
    code_state   = s32(epoch.code_state + ((e_code * gains.code_k2) >> 8))
    aid          = (carrier_rate * CARRIER_AID) >> 32
    code_rate    = u32(CODE_RATE_NOMINAL + aid + code_state + ((e_code * gains.code_k1) >> 8))

    # Bump-jump counter
    counter = epoch.bj_counter
    jump = 0
    if epoch.code_type == TYPE_E1C and epoch.bj_enable:
        if power_ve > power_p and power_ve >= power_vl:
            counter = min(counter + 1, 31)
        elif power_vl > power_p:
            counter = max(counter - 1, -32)
        elif counter > 0:
            counter -= 1
        elif counter < 0:
            counter += 1
        threshold = epoch.bj_threshold
        if threshold and counter >= threshold:
            jump = 1
            counter = 0
        elif threshold and counter <= -threshold:
            jump = -1
            counter = 0

    return Update(carrier_rate, code_rate, freq_state, code_state, counter, jump,
                  e_carr, e_code, (power_ve, power_p, power_vl))


class GrantScheduler:
    """Oldest first, lower lane on a tie, at most one grant every 9 cycles.

    Epochs must be offered in ready order, lower lane first on a tie."""

    def __init__(self):
        self.last_grant = None

    def grant(self, ready):
        if self.last_grant is None:
            cycle = ready
        else:
            cycle = max(ready, self.last_grant + GRANT_SPACING)
        self.last_grant = cycle
        return cycle
