#include <algorithm>
#include <cstdio>
#include <thread>

#include "engine.h"

namespace atpg {

static const uint64_t all = ~uint64_t(0);

// CHAIN TEST
// The flush pattern 0011 is shifted through every chain. A shift path fault is claimed only when the
// faulty machine is certain to show a wrong bit, whatever state the flops start in.
// - The window of a chain runs from the first to the last position whose shift inputs (SCD, SCE, CLK,
//   RESET_B, clock enable cones, lockup latch) read the site. It is widened until no flop in a window
//   feeds a shift input outside it other than its successor's SCD. A flop's reach stops at a gate input
//   that the shift mode constants mask, because those constants hold for any flop state, and a site
//   that moves one of them reaches the flops behind it by itself. The flops after a window see neither
//   the site nor a faulty flop, so they shift the last window bit out unchanged. A window that reaches
//   scan_out is left to the capture model, which measures scan_out in every pattern.
// - Flops outside the windows hold their flush bits, and the other flops the constants of the shift
//   mode fixpoint. Those constants hold for any chain state, so only a site in their own next state or
//   clock cone can move them. For such a site they are taken as X and their reach joins the windows.
// - Single state: every window flop is X, and the last one's next state
//   RESET_B low ? 0 : (edge ? (SCE ? SCD : D) : Q) is known and wrong in one of the four phases.
// - Otherwise the windows are simulated in three values for a fixed number of cycles, and the flops
//   after a window read the window's history. Up to six flops from the ends of the windows start in all
//   their combinations, one a lane, and the other window flops at X, so every real state at a cycle of
//   the same phase is covered. A fault is claimed when every lane has shown a known wrong bit at the
//   end of a window. That bit then comes back every four cycles for as long as the flush runs.
// - A flop that keeps its state over two cycles in a row (a stuck clock, or an enable known low, with
//   its clear known inactive) holds one value for three cycles, while the flush gives it both. This
//   counts as a wrong bit.
// - A flop whose clock edge is uncertain (a side input of its clock path) takes the merge of the
//   clocked and the held state.
// - The set begins with two flush patterns, and every chain's scan input carries 0011 without a break
//   over both loads, so from the end of the first load every flop outside the windows holds its flush
//   bit for a whole chain length. The simulated cycles fall in that time, and a wrong bit made there
//   leaves scan_out within the unloads of the two patterns, which expect the flush bits.
void Engine::chain_test() {
  int chain_count = int(chains.size());
  if (chain_count == 0) return;
  const int none = 0x3fffffff;
  // reach per node and chain: first and last position whose shift inputs depend on the node
  std::vector<int> first(size_t(node_count) * chain_count, none), last(size_t(node_count) * chain_count, -1);
  std::vector<int> clock_first(size_t(node_count) * chain_count, none), clock_last(size_t(node_count) * chain_count, -1);
  auto seed = [&](std::vector<int> &low, std::vector<int> &high, int node, int chain, int position) {
    if (node < 0) return;
    size_t at = size_t(node) * chain_count + chain;
    low[at] = std::min(low[at], position);
    high[at] = std::max(high[at], position);
  };
  const auto &cells = design.cells;
  const auto &library = design.library;
  std::vector<uint8_t> next_gate(gates.size(), 0);
  for (int c = 0; c < chain_count; c++) {
    for (size_t k = 0; k < chains[c].cells.size(); k++) {
      int cell = chains[c].cells[k].cell, state = cell_state[cell];
      const LibCell &lib = library.cells[cells[cell].lib];
      const Gate &gate = gates[driver[next_node[state]]];
      next_gate[driver[next_node[state]]] = 1;
      for (size_t i = 0; i < gate.inputs.size(); i++) {
        int site = gate.sites[i];
        bool relevant = site < 0 ? gate.inputs[i] != state_node[state] : false;
        if (site >= 0) {
          int pin = sites[site].pin;
          relevant = pin == lib.clear || pin == lib.scan_enable || pin == lib.scan_in || (lib.scan_in < 0 && pin == lib.data);
        }
        if (relevant) seed(first, last, gate.inputs[i], c, int(k));
      }
      seed(clock_first, clock_last, cells[cell].nets[lib.clock], c, int(k));
    }
    seed(first, last, output_node[std::find(output_ports.begin(), output_ports.end(), chains[c].out_port) - output_ports.begin()], c,
         int(chains[c].cells.size()));
  }
  // inputs that the shift mode constants on the other inputs of their gate mask
  std::vector<uint8_t> masked(gates.size(), 0);
  for (size_t g = 0; g < gates.size(); g++) {
    const Gate &gate = gates[g];
    if (gate.table < 0 || next_gate[g] || gate.inputs.size() > 6) continue;
    int width = int(gate.inputs.size());
    uint64_t truth = tables[gate.table].truth;
    for (int i = 0; i < width; i++) {
      bool depends = false;
      for (int assignment = 0; assignment < (1 << width) && !depends; assignment++) {
        if (assignment >> i & 1) continue;
        bool consistent = true;
        for (int j = 0; j < width; j++) {
          const Value &constant = shift_constant[gate.inputs[j]];
          if (j == i) continue;
          if ((constant.one == all && !(assignment >> j & 1)) || (constant.zero == all && (assignment >> j & 1))) consistent = false;
        }
        if (consistent && (truth >> assignment & 1) != (truth >> (assignment | 1 << i) & 1)) depends = true;
      }
      if (!depends) masked[g] |= uint8_t(1 << i);
    }
  }

  // a gated clock reaches back to the clock only; its enable is already a shift input of the flops
  std::vector<uint8_t> gated(gates.size(), 0);
  for (int g : gated_clock_gates_) gated[g] = 1;
  // the reach of a flop in a window stops at masked inputs, because the constants hold for any flop state
  std::vector<int> flop_first(first), flop_last(last), flop_clock_first(clock_first), flop_clock_last(clock_last);
  auto propagate = [&](std::vector<int> &low, std::vector<int> &high, std::vector<int> &clock_low, std::vector<int> &clock_high,
                       bool prune) {
    for (auto it = order.rbegin(); it != order.rend(); ++it) {
      const Gate &gate = gates[*it];
      if (next_gate[*it]) continue;
      size_t out = size_t(gate.output) * chain_count;
      for (size_t i = 0; i < gate.inputs.size(); i++) {
        if (prune && (masked[*it] >> i & 1)) continue;
        size_t in = size_t(gate.inputs[i]) * chain_count;
        for (int c = 0; c < chain_count; c++) {
          low[in + c] = std::min(low[in + c], low[out + c]);
          high[in + c] = std::max(high[in + c], high[out + c]);
          if (gated[*it] && i > 0) continue;
          clock_low[in + c] = std::min(clock_low[in + c], clock_low[out + c]);
          clock_high[in + c] = std::max(clock_high[in + c], clock_high[out + c]);
        }
      }
    }
  };
  propagate(first, last, clock_first, clock_last, false);
  propagate(flop_first, flop_last, flop_clock_first, flop_clock_last, true);

  // fault-free shift state, four phases in bits 0..3
  auto flush = [](int t) { return (t & 3) >= 2 ? 1 : 0; };  // scan_in carries 0011...
  std::vector<int> scan_in_input(chain_count, -1);
  for (int c = 0; c < chain_count; c++)
    for (size_t i = 0; i < input_ports.size(); i++)
      if (input_ports[i] == chains[c].in_port) scan_in_input[c] = int(i);
  std::vector<Value> base(node_count);
  for (int n = 0; n < node_count; n++) {
    Value value;
    switch (source[n]) {
      case Source::zero: value.zero = all; break;
      case Source::one: value.one = all; break;
      case Source::input: {
        int index = source_index[n];
        int fixed = index == scan_enable_input ? 1 : fixed_input[index];
        for (int c = 0; c < chain_count; c++)
          if (scan_in_input[c] == index) {
            for (int t = 0; t < 4; t++) (flush(t) ? value.one : value.zero) |= uint64_t(1) << t;
          }
        if (fixed == 0) value.zero = all;
        if (fixed == 1) value.one = all;
        break;
      }
      case Source::state: {
        int state = source_index[n];
        if (chain_position[state] >= 0) {
          int c = chain_position[state] / 65536, k = chain_position[state] % 65536;
          int parity = chains[c].cells[k].in_parity;
          for (int t = 0; t < 4; t++) ((flush(t - 1 - k + 4 * 65536) ^ parity) ? value.one : value.zero) |= uint64_t(1) << t;
        } else if (state_constant[state] >= 0) {
          (state_constant[state] ? value.one : value.zero) = all;
        }
        break;
      }
      default: break;
    }
    base[n] = value;
  }


  // nodes that reach the next state or the clock of a constant non-chain flop
  std::vector<uint8_t> moves_constant(node_count, 0);
  for (size_t s = 0; s < state_cell.size(); s++) {
    if (chain_position[s] >= 0 || state_constant[s] < 0) continue;
    moves_constant[next_node[s]] = 1;
    const LibCell &lib = library.cells[cells[state_cell[s]].lib];
    if (lib.clock >= 0 && cells[state_cell[s]].nets[lib.clock] >= 0) moves_constant[cells[state_cell[s]].nets[lib.clock]] = 1;
  }
  for (auto it = order.rbegin(); it != order.rend(); ++it) {
    const Gate &gate = gates[*it];
    if (!moves_constant[gate.output]) continue;
    for (int input : gate.inputs) moves_constant[input] = 1;
  }
  std::vector<int> constant_low(chain_count, none), constant_high(chain_count, -1);
  std::vector<int> constant_clock_low(chain_count, none), constant_clock_high(chain_count, -1);
  for (size_t s = 0; s < state_cell.size(); s++) {
    if (chain_position[s] >= 0 || state_constant[s] < 0) continue;
    size_t at = size_t(state_node[s]) * chain_count;
    for (int c = 0; c < chain_count; c++) {
      constant_low[c] = std::min({constant_low[c], flop_first[at + c], flop_clock_first[at + c]});
      constant_high[c] = std::max({constant_high[c], flop_last[at + c], flop_clock_last[at + c]});
      constant_clock_low[c] = std::min(constant_clock_low[c], flop_clock_first[at + c]);
      constant_clock_high[c] = std::max(constant_clock_high[c], flop_clock_last[at + c]);
    }
  }

  std::vector<int> targets;
  for (size_t f = 0; f < representatives.size(); f++)
    if (shift_path[f] && fault_class[f] != unused && fault_class[f] != tied) targets.push_back(int(f));
  std::vector<uint8_t> found(targets.size(), 0), too_wide(targets.size(), 0);
  const int cycles = 128;
  const int window_limit = 8192;  // simulated positions per fault
  int workers = std::max(1, threads);
  std::vector<std::thread> pool;
  std::atomic<int> next{0};
  for (int w = 0; w < workers; w++)
    pool.emplace_back([&] {
      std::vector<Value> memo(node_count);
      std::vector<int> stamp(node_count, 0);
      int id = 0;
      std::vector<int> low(chain_count), high(chain_count), clock_low(chain_count), clock_high(chain_count);
      std::vector<int> offset(chain_count);
      std::vector<uint64_t> held(chain_count);
      std::vector<Value> state, following;
      std::vector<std::vector<Value>> history(chain_count, std::vector<Value>(cycles));
      while (true) {
        int index = next.fetch_add(1);
        if (index >= int(targets.size())) break;
        int fault = representatives[targets[index]];
        int site = fault / 2;
        const Site &record = sites[site];
        Value forced;
        (fault & 1 ? forced.one : forced.zero) = all;

        // REACH OF THE SITE
        for (int c = 0; c < chain_count; c++) {
          low[c] = none;
          high[c] = -1;
          clock_low[c] = none;
          clock_high[c] = -1;
        }
        bool moved = false;
        auto merge = [&](int node) {
          if (moves_constant[node]) moved = true;
          size_t at = size_t(node) * chain_count;
          for (int c = 0; c < chain_count; c++) {
            low[c] = std::min({low[c], first[at + c], clock_first[at + c]});
            high[c] = std::max({high[c], last[at + c], clock_last[at + c]});
            clock_low[c] = std::min(clock_low[c], clock_first[at + c]);
            clock_high[c] = std::max(clock_high[c], clock_last[at + c]);
          }
        };
        auto touch = [&](int state, bool clock) {
          if (chain_position[state] < 0) {
            if (state_constant[state] >= 0) moved = true;
            return;
          }
          int c = chain_position[state] / 65536, k = chain_position[state] % 65536;
          low[c] = std::min(low[c], k);
          high[c] = std::max(high[c], k);
          if (clock) {
            clock_low[c] = std::min(clock_low[c], k);
            clock_high[c] = std::max(clock_high[c], k);
          }
        };
        if (record.stem >= 0) merge(record.stem);
        for (auto &branch : record.branches) {
          const Gate &gate = gates[branch.first];
          if (next_gate[branch.first]) touch(source_index[gate.inputs.back()], false);
          else merge(gate.output);
        }
        if (data_position[site] >= 0) {
          int c = data_position[site] / 65536, k = data_position[site] % 65536;
          low[c] = std::min(low[c], k);
          high[c] = std::max(high[c], k);
        }
        if (record.cell >= 0 && clock_site[site]) {
          const LibCell &lib = library.cells[cells[record.cell].lib];
          int state = cell_state[record.cell];
          if (lib.kind == Kind::flop && record.pin == lib.clock && state >= 0) touch(state, true);
          if (record.port < 0 && lib.kind != Kind::flop && record.stem < 0 && record.branches.empty()) {
            // a clock pin the frame does not read (a clock gate's clock input): its output carries the reach
            int out = lib.kind == Kind::clock_gate ? cells[record.cell].nets[lib.gate_out] : -1;
            if (out >= 0) merge(out);
          }
        }
        if (record.port >= 0 && design.ports[record.port].name == clock_port) merge(record.stem);
        if (record.port >= 0 && design.ports[record.port].output) {
          for (int c = 0; c < chain_count; c++)
            if (chains[c].out_port == record.port) high[c] = int(chains[c].cells.size());
        }

        // a site that can move a constant flop: those flops are X and their reach joins the windows
        std::vector<int> frozen_at(clock_high);
        if (moved) {
          for (int c = 0; c < chain_count; c++) {
            low[c] = std::min(low[c], constant_low[c]);
            high[c] = std::max(high[c], constant_high[c]);
            clock_low[c] = std::min(clock_low[c], constant_clock_low[c]);
            clock_high[c] = std::max(clock_high[c], constant_clock_high[c]);
          }
        }

        // flops of a window that feed shift inputs further on widen the windows
        std::vector<int> done_low(chain_count, none), done_high(chain_count, -1);
        for (bool grown = true; grown;) {
          grown = false;
          for (int c = 0; c < chain_count; c++) {
            int length = int(chains[c].cells.size());
            if (high[c] < 0) continue;
            for (int k = low[c]; k <= std::min(high[c], length - 1); k++) {
              if (k >= done_low[c] && k <= done_high[c]) continue;
              int node = state_node[cell_state[chains[c].cells[k].cell]];
              size_t at = size_t(node) * chain_count;
              for (int d = 0; d < chain_count; d++) {
                int from = std::min(flop_first[at + d], flop_clock_first[at + d]), to = std::max(flop_last[at + d], flop_clock_last[at + d]);
                if (to < 0) continue;
                if (d == c && from == k + 1 && to == k + 1 && flop_clock_last[at + d] < 0) continue;  // its own successor
                if (from < low[d] || to > high[d]) grown = true;
                low[d] = std::min(low[d], from);
                high[d] = std::max(high[d], to);
                clock_low[d] = std::min(clock_low[d], flop_clock_first[at + d]);
                clock_high[d] = std::max(clock_high[d], flop_clock_last[at + d]);
              }
            }
            done_low[c] = low[c];
            done_high[c] = high[c];
          }
        }
        int window = 0;
        bool simulated = false;
        for (int c = 0; c < chain_count; c++) {
          offset[c] = window;
          held[c] = 0;
          if (high[c] >= 0 && high[c] < int(chains[c].cells.size())) {
            window += high[c] - low[c] + 1;
            simulated = true;
          }
        }
        if (!simulated) continue;

        // FAULTY MACHINE
        // cycle < 0: single state, every window flop X, the four phases in bits 0..3
        int cycle = -1;
        auto phase = [&](const Value &value) {
          if (cycle < 0) return value;
          Value result;
          result.one = (value.one >> (cycle & 3) & 1) ? all : 0;
          result.zero = (value.zero >> (cycle & 3) & 1) ? all : 0;
          return result;
        };
        id++;
        auto value = [&](auto &&self, int node) -> Value {
          if (node == record.stem) return forced;
          if (stamp[node] == id) return memo[node];
          Value result;
          if (driver[node] < 0) {
            result = phase(base[node]);
            if (moved && source[node] == Source::state && chain_position[source_index[node]] < 0) result = Value();
            if (source[node] == Source::state && chain_position[source_index[node]] >= 0) {
              int position = chain_position[source_index[node]];
              int c = position / 65536, k = position % 65536, length = int(chains[c].cells.size());
              if (high[c] >= 0 && k >= low[c]) {
                result = Value();
                if (cycle >= 0 && high[c] < length) {
                  if (k <= high[c]) {
                    result = state[offset[c] + k - low[c]];
                  } else if (cycle - (k - high[c]) >= 0) {
                    result = history[c][cycle - (k - high[c])];
                    if (chains[c].cells[k].in_parity != chains[c].cells[high[c]].in_parity) std::swap(result.one, result.zero);
                  }
                }
              }
            }
          } else {
            const Gate &gate = gates[driver[node]];
            Value inputs[8];
            for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = gate.sites[i] == site ? forced : self(self, gate.inputs[i]);
            result = evaluate(gate, inputs);
          }
          stamp[node] = id;
          memo[node] = result;
          return result;
        };
        // next state of position k of chain c; hold: lanes that keep Q for certain
        auto step = [&](int c, int k, uint64_t &hold) {
          int cell = chains[c].cells[k].cell, flop = cell_state[cell];
          const LibCell &lib = library.cells[cells[cell].lib];
          const Gate &gate = gates[driver[next_node[flop]]];
          Value inputs[8];
          for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = gate.sites[i] == site ? forced : value(value, gate.inputs[i]);
          int enable_slot = lib.clear >= 0 ? 1 : 0;
          uint64_t clear_inactive = all;
          if (lib.clear >= 0) clear_inactive = lib.clear_low ? inputs[0].one : inputs[0].zero;
          bool frozen = clock_site[site] && frozen_at[c] == k;
          bool edge_known = k < clock_low[c] || k > clock_high[c];
          hold = clear_inactive & (frozen ? all : edge_known ? inputs[enable_slot].zero : 0);
          if (edge_known) return evaluate(gate, inputs);
          inputs[enable_slot].zero = all;
          inputs[enable_slot].one = 0;
          Value kept = evaluate(gate, inputs);
          if (frozen) return kept;
          inputs[enable_slot].zero = 0;
          inputs[enable_slot].one = all;
          Value clocked = evaluate(gate, inputs);
          kept.one &= clocked.one;
          kept.zero &= clocked.zero;
          return kept;
        };

        // SINGLE STATE
        bool detected_here = false;
        for (int c = 0; c < chain_count && !detected_here; c++) {
          int k = high[c];
          if (k < 0 || k >= int(chains[c].cells.size())) continue;
          int parity = chains[c].cells[k].in_parity;
          uint64_t good_one = 0, good_zero = 0;
          for (int t = 0; t < 4; t++) ((flush(t - k + 4 * 65536) ^ parity) ? good_one : good_zero) |= uint64_t(1) << t;
          uint64_t hold = 0;
          Value result = step(c, k, hold);
          if (((result.one & good_zero) | (result.zero & good_one)) & 15) detected_here = true;
          if ((hold & 15) == 15) detected_here = true;
        }
        if (detected_here) {
          found[index] = 1;
          continue;
        }

        // CYCLES
        if (window > window_limit) {
          too_wide[index] = 1;
          continue;
        }
        // the last six window flops start in every combination, one a lane, the others X
        state.assign(window, Value());
        following.assign(window, Value());
        int split = 0;
        for (int c = 0; c < chain_count; c++) {
          if (high[c] < 0 || high[c] >= int(chains[c].cells.size())) continue;
          for (int k = high[c]; k >= low[c] && split < 6; k--, split++) {
            uint64_t ones = 0;
            for (int lane = 0; lane < 64; lane++)
              if (lane >> split & 1) ones |= uint64_t(1) << lane;
            state[offset[c] + k - low[c]].one = ones;
            state[offset[c] + k - low[c]].zero = ~ones;
          }
        }
        uint64_t hit = 0;
        for (cycle = 0; cycle < cycles && hit != all; cycle++) {
          id++;
          for (int c = 0; c < chain_count; c++)
            if (high[c] >= 0 && high[c] < int(chains[c].cells.size())) history[c][cycle] = state[offset[c] + high[c] - low[c]];
          for (int c = 0; c < chain_count; c++) {
            if (high[c] < 0 || high[c] >= int(chains[c].cells.size())) continue;
            for (int k = low[c]; k <= high[c]; k++) {
              uint64_t hold = 0;
              Value result = step(c, k, hold);
              following[offset[c] + k - low[c]] = result;
              if (k < high[c]) continue;
              int good = flush(cycle - k + 4 * 65536) ^ chains[c].cells[k].in_parity;
              hit |= good ? result.zero : result.one;
              hit |= hold & held[c];
              held[c] = hold;
            }
          }
          state.swap(following);
        }
        if (hit == all) found[index] = 2;
      }
    });
  for (auto &thread : pool) thread.join();

  int count = 0;
  chain_detected_single_state_ = 0;
  for (size_t i = 0; i < targets.size(); i++) {
    if (found[i] == 1) chain_detected_single_state_++;
    if (found[i]) {
      fault_class[targets[i]] = detected;
      first_pattern[targets[i]] = -2;
      count++;
    }
  }
  fprintf(stderr, "chain test: %d of %zu shift path faults detected, %d in a single state, %d windows over %d positions\n", count,
          targets.size(), chain_detected_single_state_, int(std::count(too_wide.begin(), too_wide.end(), 1)), window_limit);
}

}  // namespace atpg
