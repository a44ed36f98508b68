#pragma once

#include <cstdint>

namespace bench {
namespace reg {

// SHELL
constexpr uint32_t ID = 0x0000;
constexpr uint32_t BUILD = 0x0004;
constexpr uint32_t BUILD_FORMAT = 2;  // BUILD[31:24]
constexpr uint32_t SCRATCH = 0x0008;
constexpr uint32_t SHELL_REVISION = 0x000C;
constexpr uint32_t LINK_STATUS = 0x0010;
constexpr uint32_t LINK_RETRAINS = 0x0014;
constexpr uint32_t LINK_CRC_ERRORS = 0x0018;
constexpr uint32_t LINK_CAUSE = 0x001C;
constexpr uint32_t LINK_CONTROL = 0x0020;
constexpr uint32_t LINK_RUN_MIN = 0x0024;
constexpr uint32_t PAIR_STATUS = 0x0040;
constexpr uint32_t TIME_LO = 0x0100;
constexpr uint32_t TIME_HI = 0x0104;
constexpr uint32_t PPS_TIME_LO = 0x0108;
constexpr uint32_t PPS_TIME_HI = 0x010C;
constexpr uint32_t PPS_SECONDS = 0x0110;
constexpr uint32_t PPS_EDGES = 0x0114;
constexpr uint32_t RESET_CONTROL = 0x0120;
constexpr uint32_t ID_VALUE = 0x44464C45;

// TRANSMIT CALENDAR
constexpr uint32_t CAL_CONTROL = 0x10000;
constexpr uint32_t CAL_STATUS = 0x10004;
constexpr uint32_t RX_CAL_READY = 0x10008;
constexpr uint32_t OH_STATUS = 0x1000C;
constexpr uint32_t CAL_A = 0x10100;
// Calendar B starts on the first 256-byte page after calendar A, so 0x0300 with 80 slots.
inline uint32_t calendar_b_offset(int slots) { return (0x0100 + 4 * uint32_t(slots) + 0xFF) & 0xFF00; }

// PACERS
constexpr uint32_t PACER = 0x20000;  // + 16 s: [7:0] credits, [15:8] peak credits, [16] enabled
constexpr uint32_t SHADOW_N = 0x2F000;
constexpr uint32_t SHADOW_D = 0x2F004;
constexpr uint32_t COMMIT = 0x2F008;
constexpr uint32_t COMMIT_ENABLE = 0x100;
constexpr uint32_t RUN = 0x2F00C;
constexpr uint32_t RUN_START_LO = 0x2F010;
constexpr uint32_t RUN_START_HI = 0x2F014;
constexpr uint32_t RUN_STOP_LO = 0x2F018;
constexpr uint32_t RUN_STOP_HI = 0x2F01C;

// PACKET BUILDERS
constexpr uint32_t LENGTH = 0x30000;
constexpr uint32_t HEADER_LENGTH = 0x30004;
constexpr uint32_t SEQ = 0x30008;
constexpr uint32_t TEMPLATE = 0x38000;
inline uint32_t stream_setting(uint32_t base, int stream) { return base + 16 * uint32_t(stream); }

// ERROR INJECTORS
constexpr uint32_t INJECT = 0x50000;
constexpr uint32_t INJECT_MASK = 0x50004;
constexpr uint32_t INJECTED = 0x50008;

// RECEIVE CALENDAR
constexpr uint32_t RX_STATUS = 0x60000;
constexpr uint32_t OH_CRC_ERRORS = 0x60004;
constexpr uint32_t FRAME_LOCK_LOSSES = 0x60008;
constexpr uint32_t RX_CAL_A = 0x60100;


// STATISTICS
constexpr uint32_t STATS = 0x70000;
constexpr uint32_t STATS_CLIENT = 0x78000;
constexpr uint32_t STATS_CONTROL = 0x7F000;
constexpr uint32_t STATS_STATUS = 0x7F004;
inline uint32_t stream_row(int stream) { return STATS + 64 * uint32_t(stream); }
inline uint32_t client_row(int client) { return STATS_CLIENT + 32 * uint32_t(client); }

}  // namespace reg
}  // namespace bench
