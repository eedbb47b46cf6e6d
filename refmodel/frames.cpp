#include "frames.h"

#include <cstdio>

namespace tme {

const char *type_name(int type) {
  static const char *names[16] = {"0",      "CTRL",     "EAGER",  "EAGER_CONT", "RTS",     "GET_RESP",
                                  "GET_REQ", "FIN",     "POST",   "CANCEL",     "UBUF_ADD", "REG_WR",
                                  "REG_RD",  "LAND",    "COMPLETE", "REG_DATA"};
  return (type >= 0 && type < 16) ? names[type] : "?";
}

const char *status_name(int status) {
  static const char *names[8] = {"done", "truncated", "cancelled", "not-cancelled",
                                 "aborted", "error", "6", "7"};
  return (status >= 0 && status < 8) ? names[status] : "?";
}

// CRC

uint32_t crc32_words(const Word *words, size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < count; ++i) {
    Word data = words[i];
    for (int bit = 31; bit >= 0; --bit) {
      bool feedback = ((crc >> 31) & 1u) ^ ((data >> bit) & 1u);
      crc <<= 1;
      if (feedback) crc ^= 0x04C11DB7u;
    }
  }
  return crc ^ 0xFFFFFFFFu;
}

// PAYLOAD

Words pack_bytes(const Bytes &bytes) {
  Words words(payload_words(bytes.size()), 0);
  for (size_t i = 0; i < bytes.size(); ++i) words[i / 4] |= Word(bytes[i]) << (24 - 8 * (i % 4));
  return words;
}

Bytes unpack_bytes(const Words &words, size_t first_word, size_t count) {
  Bytes bytes(count, 0);
  for (size_t i = 0; i < count; ++i) {
    size_t index = first_word + i / 4;
    if (index < words.size()) bytes[i] = uint8_t(words[index] >> (24 - 8 * (i % 4)));
  }
  return bytes;
}

// FRAMING

Word pack_framing(const Framing &f) {
  return (Word(f.type & 15) << 28) | (Word(f.length & 127) << 21) | (Word(f.seq & 127) << 14) |
         (Word(f.ack & 127) << 7) | (Word(f.nak ? 1 : 0) << 6) | Word(f.hint & 63);
}

bool unpack_framing(Word word, Framing &f) {
  f.type = int(word >> 28);
  f.length = int((word >> 21) & 127);
  f.seq = int((word >> 14) & 127);
  f.ack = int((word >> 7) & 127);
  f.nak = (word >> 6) & 1;
  f.hint = int(word & 63);
  return f.type != 0;
}

Word pack_train_info(const TrainInfo &info) {
  return (kInfoMagic << 24) | (Word(info.locked) << 23) | (Word(info.flush) << 22) |
         (Word(info.next_expected & 127) << 15);
}

bool unpack_train_info(Word word, TrainInfo &info) {
  info.locked = (word >> 23) & 1;
  info.flush = (word >> 22) & 1;
  info.next_expected = int((word >> 15) & 127);
  return (word >> 24) == kInfoMagic;
}

Word pack_credit(const CreditWord &c) {
  return (Word(c.pool & 255) << 24) | (Word(c.revoke) << 23) | (Word(c.release) << 22) | c.count;
}

CreditWord unpack_credit(Word word) {
  CreditWord c;
  c.pool = int(word >> 24);
  c.revoke = (word >> 23) & 1;
  c.release = (word >> 22) & 1;
  c.count = uint16_t(word & 0xFFFF);
  return c;
}

std::string key_text(const Key &key) {
  char text[64];
  snprintf(text, sizeof text, "(%u,%u,%u)", key.communicator, key.source, key.tag);
  return text;
}

// NETWORK FRAMES

Words net_header_words(const NetFrame &f) {
  Word bytes = Word(f.payload.size()) & 0x1FF;
  Word h1 = (Word(f.endpoint & 15) << 28) | (Word(f.slot & 15) << 24) | (Word(f.last) << 23) | bytes;
  Word key_word = (Word(f.key.communicator) << 16) | f.key.source;
  switch (f.type) {
    case kEager:
      return {h1, key_word, f.key.tag, f.message_length};
    case kEagerCont:
      return {h1, f.offset, 0, 0};
    case kRts:
      return {Word(f.endpoint & 15) << 28, key_word, f.key.tag, f.message_length, f.sender_handle};
    case kGetResp:
      return {bytes, f.get_tag, f.offset, 0};
    default:
      return {};
  }
}

bool parse_net_frame(int type, const Words &h, const Words &payload, NetFrame &f, std::string &error) {
  f = NetFrame();
  f.type = type;
  size_t need = type == kRts ? 5 : 4;
  if (h.size() != need) {
    error = std::string(type_name(type)) + " with " + std::to_string(h.size()) + " header words";
    return false;
  }
  size_t bytes = h[0] & 0x1FF;
  switch (type) {
    case kEager:
    case kEagerCont:
      f.endpoint = int(h[0] >> 28);
      f.slot = int((h[0] >> 24) & 15);
      f.last = (h[0] >> 23) & 1;
      if (type == kEager) {
        f.key.communicator = uint16_t(h[1] >> 16);
        f.key.source = uint16_t(h[1]);
        f.key.tag = h[2];
        f.message_length = h[3];
      } else {
        f.offset = h[1];
      }
      break;
    case kRts:
      f.endpoint = int(h[0] >> 28);
      f.key.communicator = uint16_t(h[1] >> 16);
      f.key.source = uint16_t(h[1]);
      f.key.tag = h[2];
      f.message_length = h[3];
      f.sender_handle = h[4];
      bytes = 0;
      break;
    case kGetResp:
      f.get_tag = uint16_t(h[1]);
      f.offset = h[2];
      break;
    default:
      error = "not a network frame type";
      return false;
  }
  if (payload.size() < payload_words(bytes)) {
    error = "payload shorter than its byte count";
    return false;
  }
  f.payload = unpack_bytes(payload, 0, bytes);
  return true;
}

Words get_req_header_words(const GetReq &r) {
  return {0, r.sender_handle, r.offset, (Word(r.length & 0xFFFF) << 16) | r.tag};
}

Words fin_header_words(const Fin &f) { return {Word(f.status & 7) << 29, f.sender_handle, f.bytes, 0}; }

bool parse_get_req(const Words &h, GetReq &r, std::string &error) {
  if (h.size() != 4) {
    error = "GET_REQ with " + std::to_string(h.size()) + " header words";
    return false;
  }
  r.sender_handle = h[1];
  r.offset = h[2];
  r.length = h[3] >> 16;
  r.tag = uint16_t(h[3]);
  if (h[0] != 0) {
    error = "GET_REQ h1 not zero";
    return false;
  }
  return true;
}

bool parse_fin(const Words &h, Fin &f, std::string &error) {
  if (h.size() != 4) {
    error = "FIN with " + std::to_string(h.size()) + " header words";
    return false;
  }
  f.status = int(h[0] >> 29);
  f.sender_handle = h[1];
  f.bytes = h[2];
  return true;
}

// HOST BRIDGE FRAMES

Words post_header_words(const Post &p) {
  Word h1 = (Word(p.endpoint & 15) << 28) | (Word(p.any_source) << 27) | (Word(p.any_tag) << 26) |
            Word(p.handle & 0x7FFF);
  return {h1, (Word(p.key.communicator) << 16) | p.key.source, p.key.tag, Word(p.address >> 32) & 0xFFFF,
          Word(p.address), p.length};
}

Words cancel_header_words(const Cancel &c) {
  Word h1 = (Word(c.endpoint & 15) << 28) | (Word(c.any_source) << 27) | (Word(c.any_tag) << 26) |
            Word(c.handle & 0x7FFF);
  return {h1, (Word(c.key.communicator) << 16) | c.key.source, c.key.tag};
}

Words ubuf_header_words(const UbufAdd &a) {
  return {(Word(a.endpoint & 15) << 28) | (Word(a.addresses.size() & 15) << 24) | (a.size & 0xFFFF)};
}

Words ubuf_payload_words(const UbufAdd &a) {
  Words words;
  for (uint64_t address : a.addresses) {
    words.push_back(Word(address >> 32) & 0xFFFF);
    words.push_back(Word(address));
  }
  return words;
}

Words reg_header_words(const RegAccess &r) {
  Word h1 = (Word(r.request_tag & 255) << 24) | Word(r.address & 0xFFFF);
  if (r.write) return {h1, r.data};
  return {h1};
}

// ENGINE TO HOST FRAMES

Words land_words(const Land &l) {
  Word l1 = (Word(l.complete) << 31) | (Word(l.unexpected) << 30) | (Word(l.truncated) << 29) |
            (Word(l.has_tag) << 28) | (Word(l.endpoint & 15) << 24) | (Word(l.bytes & 0x1FF) << 15) |
            Word(l.handle & 0x7FFF);
  Words words = {l1, (Word(l.source) << 16) | (Word(l.address >> 32) & 0xFFFF), Word(l.address), l.word4};
  if (l.has_tag) words.push_back(l.tag);
  Words payload = pack_bytes(l.payload);
  words.insert(words.end(), payload.begin(), payload.end());
  return words;
}

Words complete_words(const std::vector<Record> &records) {
  Words words = {Word(records.size() & 15)};
  for (const Record &r : records) {
    words.push_back((Word(r.status & 7) << 29) | (Word(r.from_ubuf) << 28) | (Word(r.endpoint & 15) << 24) |
                    (Word(r.ring_index & 63) << 16) | Word(r.handle & 0x7FFF));
    words.push_back(r.length);
  }
  return words;
}

Words reg_data_words(const RegData &d) {
  if (d.event)
    return {(0xEEu << 16) | (Word(d.event_code & 255) << 8) | (Word(d.endpoint & 15) << 4), d.data};
  return {(Word(d.request_tag & 255) << 24) | (Word(d.refused) << 23) | Word(d.address & 0xFFFF), d.data};
}

bool parse_land(const Words &body, Land &l, std::string &error) {
  if (body.size() < 4) {
    error = "LAND shorter than its header";
    return false;
  }
  Word l1 = body[0];
  l.complete = (l1 >> 31) & 1;
  l.unexpected = (l1 >> 30) & 1;
  l.truncated = (l1 >> 29) & 1;
  l.has_tag = (l1 >> 28) & 1;
  l.endpoint = int((l1 >> 24) & 15);
  l.bytes = int((l1 >> 15) & 0x1FF);
  l.handle = int(l1 & 0x7FFF);
  l.source = uint16_t(body[1] >> 16);
  l.address = (uint64_t(body[1] & 0xFFFF) << 32) | body[2];
  l.word4 = body[3];
  size_t first = 4;
  if (l.has_tag) {
    if (body.size() < 5) {
      error = "LAND with has_tag but no tag word";
      return false;
    }
    l.tag = body[4];
    first = 5;
  }
  size_t words = payload_words(size_t(l.bytes));
  if (body.size() != first + words) {
    error = "LAND of " + std::to_string(l.bytes) + " bytes has " + std::to_string(body.size() - first) +
            " payload words";
    return false;
  }
  l.payload = unpack_bytes(body, first, size_t(l.bytes));
  return true;
}

bool parse_complete(const Words &body, std::vector<Record> &records, std::string &error) {
  records.clear();
  if (body.empty()) {
    error = "empty COMPLETE";
    return false;
  }
  int count = int(body[0] & 15);
  if (count < 1 || count > 8 || body.size() != size_t(1 + 2 * count) || (body[0] >> 4) != 0) {
    error = "COMPLETE c1 " + std::to_string(body[0]) + " with " + std::to_string(body.size()) + " words";
    return false;
  }
  for (int i = 0; i < count; ++i) {
    Word w = body[1 + 2 * i];
    Record r;
    r.status = int(w >> 29);
    r.from_ubuf = (w >> 28) & 1;
    r.endpoint = int((w >> 24) & 15);
    r.ring_index = int((w >> 16) & 63);
    r.handle = int(w & 0x7FFF);
    r.length = body[2 + 2 * i];
    records.push_back(r);
  }
  return true;
}

bool parse_reg_data(const Words &body, RegData &d, std::string &error) {
  if (body.size() != 2) {
    error = "REG_DATA with " + std::to_string(body.size()) + " words";
    return false;
  }
  d = RegData();
  d.event = ((body[0] >> 16) & 255) == 0xEE;
  if (d.event) {
    d.event_code = int((body[0] >> 8) & 255);
    d.endpoint = int((body[0] >> 4) & 15);
  } else {
    d.request_tag = int(body[0] >> 24);
    d.refused = (body[0] >> 23) & 1;
    d.address = int(body[0] & 0xFFFF);
  }
  d.data = body[1];
  return true;
}

std::string land_text(const Land &l) {
  char text[200];
  snprintf(text, sizeof text, "LAND ep %d %s%s%s%sbytes %d %s %d src %u addr 0x%llx w4 %u", l.endpoint,
           l.complete ? "complete " : "", l.unexpected ? "unexpected " : "", l.truncated ? "truncated " : "",
           l.has_tag ? "has_tag " : "", l.bytes, l.unexpected ? "ring" : "handle", l.handle, l.source,
           (unsigned long long)l.address, l.word4);
  std::string result = text;
  if (l.has_tag) result += " tag " + std::to_string(l.tag);
  return result;
}

std::string record_text(const Record &r) {
  char text[160];
  snprintf(text, sizeof text, "record ep %d handle %d %s%s length %u", r.endpoint, r.handle,
           status_name(r.status), r.from_ubuf ? (" ubuf ring " + std::to_string(r.ring_index)).c_str() : "",
           r.length);
  return text;
}

// WHOLE FRAMES

int header_words_of(Sender sender, int type) {
  if (type == kCtrl || sender == Sender::kEngineToHost) return -1;
  switch (type) {
    case kEager:
    case kEagerCont:
    case kGetResp:
    case kGetReq:
    case kFin:
      return 4;
    case kRts:
      return 5;
    case kPost:
      return 6;
    case kCancel:
      return 3;
    case kUbufAdd:
      return 1;
    case kRegWr:
      return 2;
    case kRegRd:
      return 1;
    default:
      return -2;
  }
}

Words build_frame(Sender sender, int type, const Words &header, const Words &payload, int seq, int ack,
                  bool nak) {
  Words words(1, 0);
  words.insert(words.end(), header.begin(), header.end());
  bool header_crc = header_words_of(sender, type) >= 0;
  if (header_crc) {
    words.push_back(0);
    if (!payload.empty() || sender == Sender::kNetworkChip) {
      words.insert(words.end(), payload.begin(), payload.end());
      if (sender == Sender::kNetworkChip)
        while (words.size() < size_t(kMinNetWords - 1)) words.push_back(0);
      words.push_back(0);
    }
  } else {
    words.insert(words.end(), payload.begin(), payload.end());
    words.push_back(0);
  }

  Framing framing;
  framing.type = type;
  framing.length = int(words.size());
  framing.seq = seq;
  framing.ack = ack;
  framing.nak = nak;
  words[0] = pack_framing(framing);

  if (header_crc) {
    size_t crc_index = 1 + header.size();
    words[crc_index] = crc32_words(words, 0, crc_index);
    if (words.size() > crc_index + 1) words.back() = crc32_words(words, crc_index + 1, words.size() - 1);
  } else {
    words.back() = crc32_words(words, 0, words.size() - 1);
  }
  return words;
}

bool split_frame(Sender sender, const Words &words, SplitFrame &split, std::string &error) {
  split = SplitFrame();
  if (words.empty() || !unpack_framing(words[0], split.framing)) {
    error = "bad framing word";
    return false;
  }
  if (size_t(split.framing.length) != words.size()) {
    error = "length field does not match the words taken";
    return false;
  }
  if (split.framing.hint != 0 && (sender != Sender::kEngineToHost || split.framing.type == kCtrl)) {
    error = "credit hint in a frame that carries none";
    return false;
  }
  int header = header_words_of(sender, split.framing.type);
  if (header == -2) {
    error = std::string("type ") + type_name(split.framing.type) + " not expected from this side";
    return false;
  }
  if (header < 0) {
    if (words.size() < 2) {
      error = "frame too short";
      return false;
    }
    split.frame_crc_ok = crc32_words(words, 0, words.size() - 1) == words.back();
    split.header.assign(words.begin() + 1, words.end() - 1);
    return true;
  }
  size_t crc_index = 1 + size_t(header);
  if (words.size() < crc_index + 1) {
    error = "frame shorter than its header";
    return false;
  }
  split.header.assign(words.begin() + 1, words.begin() + long(crc_index));
  split.header_crc_ok = crc32_words(words, 0, crc_index) == words[crc_index];
  if (words.size() > crc_index + 1) {
    if (words.size() < crc_index + 2) {
      error = "frame shorter than its frame CRC";
      return false;
    }
    split.payload.assign(words.begin() + long(crc_index) + 1, words.end() - 1);
    split.frame_crc_ok = crc32_words(words, crc_index + 1, words.size() - 1) == words.back();
  }
  return true;
}

}  // namespace tme
