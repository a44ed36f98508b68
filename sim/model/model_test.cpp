#include <cstdio>
#include <cstring>
#include <random>

#include "crc.h"
#include "line_format.h"
#include "packet.h"
#include "receive_model.h"

using namespace lane;

static int passed = 0, failed = 0;

static void check(bool condition, const char *name) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", name);
  }
}

// Table-free CRC-16/CCITT-FALSE, most significant bit first, as an independent reference.
static uint16_t ccitt_false(const uint8_t *data, size_t length) {
  uint16_t crc = 0xFFFF;
  for (size_t i = 0; i < length; ++i) {
    crc ^= uint16_t(data[i]) << 8;
    for (int b = 0; b < 8; ++b) crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
  }
  return crc;
}

static uint8_t reverse_bits(uint8_t value) {
  uint8_t result = 0;
  for (int i = 0; i < 8; ++i) result |= uint8_t(((value >> i) & 1) << (7 - i));
  return result;
}

// CRC KNOWN ANSWERS
static void test_crc() {
  const uint8_t text[] = "123456789";
  check(ethernet_fcs(text, 9) == 0xCBF43926u, "crc32 check value");
  check(ccitt_false(text, 9) == 0x29B1, "crc16 reference check value");

  uint8_t reversed[9];
  uint16_t ours = 0xFFFF;
  for (int i = 0; i < 9; ++i) {
    reversed[i] = reverse_bits(text[i]);
    ours = crc16_byte(ours, text[i]);
  }
  check(ours == ccitt_false(reversed, 9), "crc16 least significant bit first");

  uint8_t crc8 = 0;
  for (int i = 0; i < 9; ++i) crc8 = crc8_byte(crc8, text[i]);
  check(crc8 == 0xF4, "crc8 check value");
}

// PACKETS
static void test_packets() {
  const int lengths[] = {64, 65, 71, 594, 1518, 9216};
  for (int length : lengths) {
    StreamSettings settings;
    settings.length = length;
    settings.header_length = 14;
    settings.header.assign(128, 0xA0);
    auto frame = build_frame(settings, 37, 0xFFFFFFFEu, 0x123456789ABCull);
    check(int(frame.size()) == length, "frame length");
    check(fcs_good(frame), "frame fcs");
    Signature signature = parse_signature(frame);
    check(signature.valid && signature.stream == 37 && signature.sequence == 0xFFFFFFFEu &&
              signature.timestamp == 0x123456789ABCull,
          "signature fields");
    auto blocks = frame_blocks(frame);
    check(int(blocks.size()) + 1 == packet_blocks(length), "blocks per packet");
    check(blocks.front() == start_block() && terminate_count(blocks.back().type()) == length % 8, "packet ends");

    restamp(frame, 77);
    check(parse_signature(frame).timestamp == 77 && fcs_good(frame), "restamped frame");
    frame[length - 5] ^= 1;
    check(!parse_signature(frame).valid, "signature check catches a flipped bit");
    check(!fcs_good(frame), "fcs catches a flipped bit");
  }
  check(packet_blocks(64) == 11 && packet_blocks(594) == 77 && packet_blocks(1518) == 192, "imix block counts");
  check(!parse_signature(arp_like_frame(1)).valid && fcs_good(arp_like_frame(1)), "arp-like frame is foreign");
  check(!parse_signature(lldp_like_frame(1)).valid && fcs_good(lldp_like_frame(1)), "lldp-like frame is foreign");

  StreamSettings settings;
  settings.header_length = 3;
  settings.header = {1, 2, 3};
  auto frame = build_frame(settings, 0, 0, 0);
  check(frame[0] == 1 && frame[2] == 3 && frame[3] == 3 && frame[41] == 41 && frame[42] == 0xD1, "template and fill");
}

// OVERHEAD AND WORDS
static void test_overhead() {
  Overhead fields;
  fields.frame_index = 39;
  fields.calendar = true;
  fields.sr = true;
  fields.srn = 0xA5;
  fields.sa = true;
  fields.sac = true;
  fields.san = 0x5A;
  fields.sp = true;
  fields.a0 = 3;
  fields.b1 = 0x7F;
  auto blocks = encode_overhead(fields);
  Overhead decoded;
  check(is_overhead_pair(blocks.first, blocks.second), "overhead pair found");
  check(decode_overhead(blocks.first, blocks.second, decoded), "overhead crc good");
  check(decoded.frame_index == 39 && decoded.calendar && decoded.srn == 0xA5 && decoded.san == 0x5A && decoded.sp &&
            !decoded.spc && decoded.a0 == 3,
        "overhead fields");
  blocks.second.payload ^= uint64_t(1) << 48;
  check(!decode_overhead(blocks.first, blocks.second, decoded), "overhead crc catches a flipped bit");

  std::mt19937_64 random(5);
  for (int i = 0; i < 50; ++i) {
    Block a{uint8_t(random() & 3), random()}, b{uint8_t(random() & 3), random()}, c, d;
    bool align = random() & 1, align_out;
    Word word = pack_word(a, b, align);
    unpack_word(word, c, d, align_out);
    if (!(a == c && b == d && align == align_out)) {
      check(false, "word round trip");
      return;
    }
  }
  Word word = pack_word(Block{SYNC_DATA, 0}, idle_block(), true);
  check(word.get(0) && !word.get(1) && word.get(2) && word.pair(0) == 0x05, "word bit order");
}

// LINK FRAME
static void test_link() {
  LinkFramer framer;
  framer.status = 0x01;
  LinkDeframer deframer;
  std::mt19937_64 random(7);
  for (int n = 0; n < 32 * 20; ++n) {
    Word word = pack_word(Block{SYNC_DATA, random()}, Block{SYNC_CONTROL, random()}, false);
    word.set(0, framer.next_bit(word));
    deframer.push(word);
  }
  check(deframer.in_sync && deframer.frames >= 17 && deframer.crc_errors == 0, "link frame sync and crc");
  check(deframer.status == 0x01, "link status byte");

  uint64_t before = deframer.crc_errors;
  for (int n = 0; n < 32 * 4; ++n) {
    Word word = pack_word(Block{SYNC_DATA, random()}, Block{SYNC_CONTROL, random()}, false);
    word.set(0, framer.next_bit(word));
    if (n == 40) word.set_pair(5, uint8_t(word.pair(5) ^ 0x10));
    deframer.push(word);
  }
  check(deframer.crc_errors == before + 1 && deframer.in_sync, "one damaged word costs one link crc error");

  for (int n = 0; n < 32 * 6; ++n) deframer.push(Word());
  check(!deframer.in_sync && deframer.sync_losses == 1, "link sync lost after four bad patterns");
}

// RECEIVE CHECKS
static void test_sequence() {
  auto run = [](std::initializer_list<uint32_t> numbers) {
    SequenceChecker checker;
    for (uint32_t n : numbers) checker.receive(n);
    checker.flush();
    return checker;
  };
  SequenceChecker swapped = run({0, 1, 3, 2});
  check(swapped.late == 1 && swapped.lost == 0 && swapped.duplicate == 0, "swapped pair");
  SequenceChecker repeated = run({0, 1, 2, 3, 2});
  check(repeated.duplicate == 1 && repeated.lost == 0 && repeated.late == 0, "repeat");
  SequenceChecker gap = run({7, 8, 12});
  check(gap.lost == 3 && gap.in_order == 3, "gap counted at flush");
  SequenceChecker wrap = run({0xFFFFFFFEu, 0xFFFFFFFFu, 0, 1});
  check(wrap.in_order == 4 && wrap.lost == 0, "wrap at 2^32");

  SequenceChecker edge;
  edge.receive(0);
  for (uint32_t n = 2; n <= 64; ++n) edge.receive(n);
  bool kept = edge.lost == 0;
  edge.receive(65);
  check(kept && edge.lost == 1, "a missing number leaves the window exactly 64 numbers later");

  SequenceChecker far;
  far.receive(0);
  far.receive(100);
  check(far.lost == 36, "numbers leave the window as lost");
  far.receive(5);
  far.flush();
  check(far.late == 1 && far.lost == 99, "late after leaving the window is lost and late");
}

static void test_client() {
  Variant variant = Variant::make(0, 200);
  ReceiveModel model(variant);
  StreamSettings settings;
  settings.length = 100;
  settings.header.assign(128, 0);

  auto send = [&](int stream, uint32_t sequence, bool damage) {
    auto frame = build_frame(settings, stream, sequence, 10);
    if (damage) frame.back() ^= 0x80;
    for (const Block &block : frame_blocks(frame)) model.push(stream / 8, block, 50);
    model.push(stream / 8, idle_block(), 50);
  };
  send(9, 0, false);
  send(9, 1, true);
  send(9, 2, false);
  for (const Block &block : frame_blocks(arp_like_frame(1))) model.push(1, block, 50);
  model.flush();
  StreamCounts counts = model.stream(9);
  check(counts.rx == 2 && counts.lost == 1 && counts.fcs_errors == 1, "stream counts with an fcs error");
  check(model.clients[1].counts.fcs_errors == 1 && model.clients[1].counts.foreign == 1, "client counts");
  check(counts.latencies.size() == 2 && counts.latencies[0] == 40, "latency");

  // A valid signature naming a stream past the last is foreign.
  for (const Block &block : frame_blocks(build_frame(settings, 200, 0, 10))) model.push(2, block, 50);
  model.push(2, idle_block(), 50);
  model.flush();
  check(model.clients[2].counts.foreign == 1 && model.clients[2].counts.fcs_errors == 0 &&
            model.stream_number_errors == 1, "stream number past the last is foreign");

  // A timestamp older than the time count itself wraps the 48-bit count.
  auto aged = build_frame(settings, 11, 0, (uint64_t(1) << 48) - 100);
  for (const Block &block : frame_blocks(aged)) model.push(1, block, 50);
  model.push(1, idle_block(), 50);
  check(model.stream(11).latencies.size() == 1 && model.stream(11).latencies[0] == 150, "latency across the count's wrap");

  // A start inside a packet is an order error and begins a new packet.
  auto first = frame_blocks(build_frame(settings, 10, 0, 10));
  first.resize(4);
  for (const Block &block : first) model.push(1, block, 55);
  send(10, 1, false);
  check(model.clients[1].counts.order_errors == 1 && model.stream(10).rx == 1, "start inside a packet");

  // A bad header inside a packet ends it, and the rest of the packet is out of order.
  auto frame = build_frame(settings, 9, 3, 10);
  auto blocks = frame_blocks(frame);
  blocks[4].sync = 0;
  for (const Block &block : blocks) model.push(1, block, 60);
  const ClientCounts &client = model.clients[1].counts;
  check(client.header_errors == 1 && client.order_errors == blocks.size() - 3, "header error in a packet");
}

// MEMBERSHIP MAP
// Facts of the map at the edges of the ninth streams, counted as they fail.
// Stream 159 is (19, 7) in A and (79, 1) in B, 160 is (0, 8) and 175 is
// (15, 8) in A, and every stream from 176 in A and from 160 in B is foreign.
static int map_faults(const Variant &v, int variant_number) {
  int faults = 0;
  auto expect = [&](bool fact) { faults += !fact; };
  auto is_pair = [&](int stream, int client, int index) {
    return v.client_of_stream(stream) == client && v.index_of_stream(stream) == index && v.stream_of(client, index) == stream;
  };
  if (variant_number == 0) {
    expect(v.streams() == 176 && v.clients() == 20);
    expect(is_pair(159, 19, 7));
    expect(is_pair(160, 0, 8));
    expect(is_pair(175, 15, 8));
    expect(v.streams_in_client(0) == 9 && v.streams_in_client(15) == 9 && v.streams_in_client(16) == 8);
  } else {
    expect(v.streams() == 160 && v.clients() == 80);
    expect(is_pair(159, 79, 1));
    expect(v.streams_in_client(0) == 2 && v.streams_in_client(79) == 2);
  }
  expect(176 >= v.streams());

  // Every stream once, through its own client and index.
  int total = 0;
  for (int c = 0; c < v.clients(); ++c) total += v.streams_in_client(c);
  expect(total == v.streams());
  for (int s = 0; s < v.streams(); ++s) {
    int client = v.client_of_stream(s), index = v.index_of_stream(s);
    bool good = client >= 0 && client < v.clients() && index >= 0 && index < v.streams_in_client(client) &&
                v.stream_of(client, index) == s;
    faults += !good;
  }
  return faults;
}

// Receive results of frames naming streams 159, 160, 175 and 176, each sent
// in the slot of the client that the map gives it, or of client 0 when foreign.
static int receive_faults(const Variant &v, int variant_number) {
  ReceiveModel model(v);
  StreamSettings settings;
  settings.length = 80;
  int faults = 0;
  int foreign = 0;
  for (int stream : {159, 160, 175, 176}) {
    bool own = variant_number == 0 ? stream < 176 : stream < 160;
    int client = own ? v.client_of_stream(stream) : 0;
    for (const Block &block : frame_blocks(build_frame(settings, stream, 7, 10))) model.push(client, block, 50);
    model.push(client, idle_block(), 50);
    if (own) {
      faults += !(stream < v.streams() && model.stream(stream).rx == 1);
    } else {
      ++foreign;
      faults += !(stream >= v.streams());
    }
  }
  faults += model.clients[0].counts.foreign != uint64_t(foreign);
  faults += model.stream_number_errors != uint64_t(foreign);
  return faults;
}

static void test_membership() {
  for (int variant_number = 0; variant_number < 2; ++variant_number) {
    Variant v = Variant::make(variant_number, 200);
    std::string name = std::string("membership map ") + (variant_number ? "B" : "A") + ": ";
    check(map_faults(v, variant_number) == 0, (name + "streams 159, 160, 175 and 176 and every round trip").c_str());
    check(receive_faults(v, variant_number) == 0, (name + "receive model at streams 159, 160, 175 and 176").c_str());
  }

  // Bad maps must fail the same checks.
  Variant nines = Variant::make(0, 200);
  nines.base_per_client = 9;
  nines.stream_count = 180;
  Variant old_count = Variant::make(0, 200);
  old_count.stream_count = 160;
  Variant one_more = Variant::make(0, 200);
  one_more.stream_count = 177;
  Variant ninth_in_b = Variant::make(1, 200);
  ninth_in_b.stream_count = 176;
  check(map_faults(nines, 0) > 0, "membership map A in runs of nine fails");
  check(map_faults(old_count, 0) > 0 && receive_faults(old_count, 0) > 0, "membership map A with 160 streams fails");
  check(map_faults(one_more, 0) > 0 && receive_faults(one_more, 0) > 0, "membership map A taking stream 176 fails");
  check(map_faults(ninth_in_b, 1) > 0 && receive_faults(ninth_in_b, 1) > 0, "membership map B with ninth streams fails");
}

int main() {
  test_crc();
  test_packets();
  test_overhead();
  test_link();
  test_sequence();
  test_client();
  test_membership();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
