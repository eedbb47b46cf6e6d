#pragma once

#include <cstdint>

#include "frames.h"

namespace tme {

// Exact-class posted bin of a key, formed as the match unit forms it (bin_mix and
// field_hashes in the RTL), without the endpoint's half of the bin table.
inline uint16_t rotate_left16(uint16_t value, int bits) {
  return uint16_t((value << bits) | (value >> (16 - bits)));
}

inline uint8_t bin_mix(uint16_t folded, uint32_t salt) {
  uint16_t mixed = folded ^ (rotate_left16(folded, 5) & uint16_t(salt)) ^
                   (rotate_left16(folded, 13) & uint16_t(salt >> 16));
  return uint8_t((mixed >> 8) ^ mixed);
}

inline int exact_bin(const Key &key, uint32_t salt) {
  uint16_t tag_folded = rotate_left16(uint16_t(key.tag >> 16), 3) ^ rotate_left16(uint16_t(key.tag), 11);
  return bin_mix(key.communicator, salt) ^ bin_mix(rotate_left16(key.source, 7), salt) ^ bin_mix(tag_folded, salt);
}

}  // namespace tme
