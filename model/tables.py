"""Constant tables of the sample arithmetic, shared by the model and the RTL generator."""

import math

TABLE_SIZE = 256
TABLE_AMPLITUDE = 511

COS = [round(TABLE_AMPLITUDE * math.cos(2 * math.pi * j / TABLE_SIZE)) for j in range(TABLE_SIZE)]
SIN = [round(TABLE_AMPLITUDE * math.sin(2 * math.pi * j / TABLE_SIZE)) for j in range(TABLE_SIZE)]

# signal types
TYPE_OFF = 0
TYPE_GPS_CA = 1
TYPE_GPS_L5 = 2
TYPE_E5A = 3
TYPE_E5_ALTBOC = 4
TYPE_E1_BOC = 5
TYPE_E1_CBOC = 6
MEMORY_TYPES = (TYPE_E1_BOC, TYPE_E1_CBOC)
CODE_READING_TYPES = (TYPE_E5A, TYPE_E1_BOC, TYPE_E1_CBOC)
ACTIVE_TYPES = (1, 2, 3, 4, 5, 6)

# code length L, secondary cycle C, LFSR length n
CODE_LENGTH = {1: 1023, 2: 10230, 3: 10230, 4: 10230, 5: 4092, 6: 4092}
CYCLE = {1: 20, 2: 20, 3: 100, 4: 20, 5: 25, 6: 25}
LFSR_LENGTH = {1: 10, 2: 13, 3: 14, 4: 14, 5: 14, 6: 14}
L5_XA_SHORT = 8189

# feedback taps as stage numbers, per type, for lfsr0..lfsr3
_CA_G1 = (3, 10)
_CA_G2 = (2, 3, 6, 8, 9, 10)
_L5_XA = (9, 10, 12, 13)
_L5_XB = (1, 3, 4, 6, 7, 8, 12, 13)
_E5A_1 = (1, 6, 8, 14)
_E5A_2 = (4, 5, 7, 8, 12, 14)
_E5B_1 = (4, 11, 13, 14)
_E5B_2 = (2, 5, 8, 9, 12, 14)
TAPS = {
    1: (_CA_G1, _CA_G2, _CA_G1, _CA_G2),
    2: (_L5_XA, _L5_XB, _L5_XA, _L5_XB),
    3: (_E5A_1, _E5A_2, _E5A_1, _E5A_2),
    4: (_E5A_1, _E5A_2, _E5B_1, _E5B_2),
}

# secondary codes, first chip first
NH10 = [int(c) for c in "0000110101"]
NH20 = [int(c) for c in "00000100110101001110"]
CS20 = [int(c) for c in "10000100001011101001"]
CS25 = [int(c) for c in "0011100000001010110110010"]
CS4 = [int(c) for c in "1110"]
CS100_LENGTH = 100

# CBOC weights and unit amplitude
UNIT = 64
HALF_UNIT = 32
CBOC_WEIGHT_1 = 61
CBOC_WEIGHT_6 = 19

ROTATION_SHIFT = 6
POWER_SHIFT = 11
GAIN_SHIFT = 14
GAIN_RESET = 0x4000
