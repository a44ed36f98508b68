# Interface notes at 176 streams read against the RTL

We read every line that eefb0c1, 0cac8de, 308ad51 and 7e01127 changed in `doc/interface.rst`, with the text around it, against the RTL of both variants at 7e01127, as a verification engineer who must write tests from the notes alone. We did the same for the "Streams" section of `doc/specification.rst` and for the bounds of the pacer window. Every address, bound, width, reset value and error response that the changed lines state is true of the RTL. Where the notes were silent or vague, we fixed the notes. No RTL was changed.

## What was read

- `doc/interface.rst`: the changed lines 213 to 215 (window bounds and stream numbers), 246 and 247 (`BUILD`), 389 (builder settings and templates), 534 (statistics rows) and 564 to 567 (pacer meetings). Around them we read the register rules (217 to 225), the builder, statistics and meeting tables (357 to 391, 461 to 569) and the shell table.
- `doc/pacing.rst`: the unit and group paragraphs (1 to 32), chooser and takes (89 to 111), run control, register window and reset (113 to 202).
- `doc/specification.rst`: the variant table, "Streams" (38 to 43), the packet format and signature (205 to 245) and the 176-stream paragraph of the resources section.
- RTL: `lane_pkg.sv`, `lane_role.sv` (`build_word`, unit parameters), `role/pacer_array.sv`, `pacer_chooser.sv`, `pacer_stream.sv`, `builder_settings.sv`, `stats.sv`, `stats_registers.sv`, `stats_store.sv` (row select), `rx_checker.sv` (signature test, lines 505 to 560) and `packet_builder.sv` (stream number and signature bytes).

## What was simulated

Three small testbenches were written in the build folder and are not committed. All of them ran in Verilator 5.046 with behavioural carry chains, in both variants.

| Testbench | Top | What it checks | A | B |
|---|---|---|---|---|
| `tb_role` | `lane_role` | `BUILD`. Through the role's register port, the last stream and the first one past it in the pacer, builder settings, template and statistics windows, and the last client row and the one past it. | 18 passed | 18 passed |
| `tb_pacer` | `pacer_array` | Window bounds, `COMMIT` of `STREAMS` and 255, and `RATE_N` readback of stream 175 without aliasing. The ninth streams of clients 0 and 15 are offered as index 8. Takes of client 0 index 8 land, and takes of an index that names no stream (client 16 index 8 in A, client 0 index 2 in B), of index 9 and of a client past the last set `TAKE_ERROR`. Both set-over-clear meetings are swept cycle by cycle. For every stream alone, the map of the specification, the offer at credit + 2 + `LEVELS`, a landing take by (client, index) and the offer lowered in *t* + 3 to *t* + `LEVELS` + 3. | 440 passed | 398 passed |
| `tb_stats` | `stats` | Transmit starts and received packets of stream 175 (159 in B) count in that row, while rows 159 and 48 (143 and 32 in B) stay 0. Row and client bounds. | 17 passed | 17 passed |

Each check was seen to fail on a copy of the RTL with a planted fault:

| Planted fault | Run | Result |
|---|---|---|
| clear wins over a lost credit and over a take error | `tb_pacer` A, B | 2 failed in each: "TAKE_ERROR kept with the clear ack at +6", "OVERFLOW kept with the clear ack at loss + 1" |
| pacer, template and statistics bounds at 160 instead of `STREAMS` | `tb_pacer` A, `tb_role` A, `tb_stats` A | 13, 5 and 8 failed |
| ninth leaf indexed 7, hold-off one cycle longer | `tb_pacer` A, B | 4 and 1 failed (16 map and 176 hold-off differences in A) |
| one more chooser level | `tb_pacer` A, B | 2 failed in each (offer latency and hold-off) |
| `BUILD` format version 1 | `tb_role` B | 1 failed |

The two sweeps give the cycles that the meeting table now states:

```
clear-vs-error: take raised in 394, error set in 399 (+5), clear ack in 400 (+6): TAKE_ERROR 1
clear-vs-error: take raised in 417, error set in 422 (+5), clear ack in 424 (+7): TAKE_ERROR 0
clear-vs-loss: loss in 9426, clear ack in 9427 (ack - loss = 1): count 255 peak 255 OVERFLOW 1
clear-vs-loss: loss in 9490, clear ack in 9492 (ack - loss = 2): count 255 peak 255 OVERFLOW 0
```

`make lint` (both variants of `lane_top`) passed.

## Differences

| Where | Notes said | RTL does | Resolved |
|---|---|---|---|
| interface, meeting table, pacer rows, and pacing, "Takes" | the clear and the event meet "in the same cycle", and `TAKE_ERROR` is set "a few cycles later". Nothing said when a `STATUS` or `GLOBAL_STATUS` clear acts, so a test could not place the meeting. | The clear acts in the cycle before `reg_ack` (`pacer_array.sv` 555 to 561, `pacer_stream.sv` 173 to 179). A take raised in cycle *t* that does not land sets `TAKE_ERROR` from *t* + 6. A credit issued in cycle *a* - 2 at a count of 255 is lost in the clear's cycle *a* - 1. Simulated. | The interface rows name the credit and take that meet a write answered in cycle *a*. The pacing notes give *t* + 6 and the clear cycle. |
| interface, stream numbers | "A stream number of `STREAMS` or more names no register" | An offset in the pacer, builder or statistics window naming such a stream, and a `COMMIT` value naming one, answer a unit error and change nothing. Simulated for the answers. That nothing changes was found by reading. | The sentence now names the windows and `COMMIT` and gives the outcome. |
| interface, `BUILD` | [23:16] is the most streams of one client | 9 in A, but `STREAMS` is 176, not 20 x 9, so software cannot derive the stream count from `BUILD` | a sentence says so and refers to the map |
| specification, "Streams" | "A stream number is 8 bits", and a frame whose signature carries one of `STREAMS` or more is foreign | The signature's stream field is two bytes, the first sent as 0 (`packet_builder.sv` 468). The checker compares both as one 16-bit number (`rx_checker.sv` 547), so a nonzero first byte makes a frame foreign. Found by reading. | both sentences say so |

The following were found true as written and were left unchanged. We confirmed them by simulation:

- the `BUILD` values 0x0209_140A and 0x0202_500B
- the pacer window bounds 0x0AFF and 0x09FF, and `COMMIT` of 0 to 175 and 0 to 159
- the settings bounds 0x0AFF and 0x09FF, and the template tops 0xD7FF (176 x 128) and 0xA7FF (160 x 64)
- the statistics rows to 0x2BFF and 0x27FF, and the client rows to 0x827F and 0x89FF
- both "event wins" outcomes, including the peak at 255
- the stream map in both directions, and the ninth streams of clients 0 to 15 only
- refused takes of an index that names no stream

The reverse map on signals (`stream_number_of`) and the block RAM figures of the specification paragraph were checked by reading only.

## Noticed and left alone

- The verification table in `doc/pacing.rst` says that the unit testbench checks both set-over-clear meetings (rows take_error and peak_credits, overflow). `tests/unit/pacer/pacer_tb.sv` has no such check. Its "clear while credits are lost" runs at N/D = 999/1000, where a credit is lost almost every cycle, so it passes under either priority. The bench also does not build at 7e01127: `make -C tests/unit/pacer lint` stops on 2 errors, because `pacer_array` no longer takes `CLIENTS` and `PER_CLIENT`. The eefb0c1 message records that the benches still assume 160 streams. The table was left for the port of that bench.
- `stream_number_of` (`lane_pkg.sv` 48 to 56) maps any index with bit 3 set to 160 + `client[3:0]`, so client 16 index 8 would alias stream 160. It is never reached, because the pacer never offers such an index and refuses a take of it (simulated). We do not count it as a fault.
- The pacer window bound appears both in `doc/interface.rst` and in `doc/pacing.rst`. It was kept in both, because the interface notes give the bounds of the builder and statistics windows too.
- The specification says host software for 160 streams carries over. Software that checks `BUILD` must now accept format version 2.

No RTL fault was found.

## Not checked

- The receive side of the foreign rule was not simulated. The checker's 16-bit compare and the builders' zero byte are from reading.
- Among several holding streams, we did not simulate the chooser's order, its ties or the `take_once` guard at four levels. We did not check the pacing resource figures (38 flops a group, 760 in A), the block RAM paragraph of the specification, or the transmit, receive, statistics and design review notes changed in 308ad51.
- Accesses were not run through the shell and host bridge. The top-level bench still assumes 160 streams and was not run. The CCU2C carry models were not used.
