#include <cstdio>
#include <array>
#include <map>

#include "engine.h"

namespace atpg {

static const int chain_patterns = 2;

static void save(const std::string &path, const std::string &text) {
  FILE *file = fopen(path.c_str(), "wb");
  if (!file) fail("cannot write " + path);
  if (fwrite(text.data(), 1, text.size(), file) != text.size()) fail("cannot write " + path);
  if (fclose(file)) fail("cannot write " + path);
}

static char bit(const Value &value, int lane) {
  if (value.one >> lane & 1) return '1';
  if (value.zero >> lane & 1) return '0';
  return 'X';
}

static std::string percent(double numerator, double denominator) {
  char text[32];
  snprintf(text, sizeof text, "%.2f", denominator > 0 ? 100.0 * numerator / denominator : 0.0);
  return text;
}

void Engine::write(const std::string &folder, const std::vector<std::string> &header, double runtime) {
  const auto &cells = design.cells;
  std::string text;
  text.reserve(size_t(patterns.size() + 1) * (slot_count * 2 + input_ports.size() + output_ports.size() + 200) + 8 * 1024 * 1024);

  // PATTERNS
  text += "design " + design.top_name + "\n";
  for (auto &line : header) text += line + "\n";
  text += "inputs " + std::to_string(input_ports.size()) + "\n";
  for (size_t i = 0; i < input_ports.size(); i++) text += "input " + std::to_string(i) + " " + design.ports[input_ports[i]].name + "\n";
  text += "outputs " + std::to_string(output_ports.size()) + "\n";
  for (size_t i = 0; i < output_ports.size(); i++) text += "output " + std::to_string(i) + " " + design.ports[output_ports[i]].name + "\n";
  for (auto &constraint : constraints) text += "constrain " + constraint.first + " " + std::to_string(constraint.second) + "\n";
  text += "chains " + std::to_string(chains.size()) + "\n";
  for (size_t c = 0; c < chains.size(); c++) {
    const Chain &chain = chains[c];
    text += "chain " + std::to_string(c) + " " + design.ports[chain.in_port].name + " " + design.ports[chain.out_port].name +
            " " + std::to_string(chain.cells.size()) + "\n";
    for (size_t k = 0; k < chain.cells.size(); k++)
      text += "cell " + std::to_string(c) + " " + std::to_string(k) + " " + std::to_string(chain.cells[k].in_parity) + " " +
              std::to_string(chain.cells[k].out_parity) + " " + cells[chain.cells[k].cell].path + "\n";
  }
  // Two flush patterns in a row keep the chains shifting 0011 through the whole unload of the first,
  // which the chain test's claims need (see chain_test).
  text += "patterns " + std::to_string(patterns.size() + chain_patterns) + "\n";
  std::vector<std::string> flush(chains.size());
  for (size_t c = 0; c < chains.size(); c++)
    for (size_t k = 0; k < chains[c].cells.size(); k++) flush[c] += "0011"[k % 4];
  for (int number = 0; number < chain_patterns; number++) {
    text += "pattern " + std::to_string(number) + " chain\n";
    for (size_t c = 0; c < chains.size(); c++) text += "load " + std::to_string(c) + " " + flush[c] + "\n";
    for (size_t c = 0; c < chains.size(); c++) text += "unload " + std::to_string(c) + " " + flush[c] + "\n";
    text += "end\n";
  }
  std::vector<Value> good;
  for (size_t start = 0; start < patterns.size(); start += 64) {
    std::vector<const Pattern *> pointers;
    for (size_t k = start; k < std::min(patterns.size(), start + 64); k++) pointers.push_back(&patterns[k]);
    load_word(pointers, good);
    simulate(good);
    for (size_t lane = 0; lane < pointers.size(); lane++) {
      const Pattern &pattern = *pointers[lane];
      text += "pattern " + std::to_string(start + lane + chain_patterns) + " capture\n";
      size_t slot = input_ports.size();
      for (size_t c = 0; c < chains.size(); c++) {
        text += "load " + std::to_string(c) + " ";
        for (size_t k = 0; k < chains[c].cells.size(); k++) text += pattern.inputs[slot++] ? '1' : '0';
        text += "\n";
      }
      text += "force ";
      for (size_t i = 0; i < input_ports.size(); i++) text += pattern.inputs[i] ? '1' : '0';
      text += "\nmeasure ";
      for (int node : output_node) text += bit(good[node], int(lane));
      text += "\ncapture 1\n";
      for (size_t c = 0; c < chains.size(); c++) {
        text += "unload " + std::to_string(c) + " ";
        for (auto &cell : chains[c].cells) text += bit(good[next_node[cell_state[cell.cell]]], int(lane));
        text += "\n";
      }
      text += "end\n";
    }
  }
  save(folder + "/patterns.txt", text);

  // FAULTS
  text.clear();
  std::map<std::string, std::array<long, 8>> unit_counts, unit_uncollapsed;
  std::array<long, 8> counts{}, uncollapsed{};
  for (size_t f = 0; f < representatives.size(); f++) {
    int fault = representatives[f];
    Class kind = fault_class[f];
    std::string detail = "-";
    if (kind == detected) detail = first_pattern[f] == -2 ? "pattern=chain" : "pattern=" + std::to_string(first_pattern[f] + chain_patterns);
    if (kind == redundant) detail = "sat=unsat";
    if (kind == undecided) detail = "sat=limit";
    std::string unit = fault_unit(int(f));
    text += "fault " + std::to_string(f) + " " + site_name(fault / 2) + (fault & 1 ? " sa1 " : " sa0 ") + class_names[kind] + " " +
            unit + " " + std::to_string(group_size[fault]) + " " + detail + "\n";
    counts[kind]++;
    uncollapsed[kind] += group_size[fault];
    unit_counts[unit][kind]++;
    unit_uncollapsed[unit][kind] += group_size[fault];
  }
  save(folder + "/faults.txt", text);

  // SUMMARY
  auto coverage = [](const std::array<long, 8> &count, bool constraint_excluded) {
    long total = 0;
    for (long value : count) total += value;
    long testable = total - count[redundant] - count[tied] - count[unused] - (constraint_excluded ? count[redundant_constraint] : 0);
    return std::make_pair(percent(double(count[detected]), double(testable)), percent(double(count[detected]), double(total)));
  };
  long total = 0, total_uncollapsed = 0;
  for (int k = 0; k < 8; k++) {
    total += counts[k];
    total_uncollapsed += uncollapsed[k];
  }
  size_t longest = 0;
  for (auto &chain : chains) longest = std::max(longest, chain.cells.size());
  long capture_patterns = long(patterns.size());
  // one setup cycle, a load for every pattern with the unload before it overlapped, a capture cycle for
  // every capture pattern, and the last unload
  double cycles = 1.0 + double(capture_patterns + chain_patterns) * double(longest) + double(capture_patterns) + double(longest);
  double test_time = cycles * 40e-9 * 1e6;
  text = "design " + design.top_name + "\n";
  text += "faults_uncollapsed " + std::to_string(total_uncollapsed) + "\n";
  text += "faults_collapsed " + std::to_string(total) + "\n";
  text += "physical_only_cells " + std::to_string(design.physical) + "\n";
  for (auto &entry : design.physical_by_type) text += "physical_only " + entry.first + " " + std::to_string(entry.second) + "\n";
  for (int k = 0; k < 8; k++) text += std::string("class ") + class_names[k] + " " + std::to_string(counts[k]) + "\n";
  for (int k = 0; k < 8; k++) text += std::string("class_uncollapsed ") + class_names[k] + " " + std::to_string(uncollapsed[k]) + "\n";
  // Faults that only the held inputs hide change the function, so they count as undetected; the
  // figure that leaves them out is written beside it.
  auto main_figure = coverage(counts, false), constraint_figure = coverage(counts, true);
  auto main_uncollapsed = coverage(uncollapsed, false), constraint_uncollapsed = coverage(uncollapsed, true);
  text += "test_coverage " + main_figure.first + "\n";
  text += "fault_coverage " + main_figure.second + "\n";
  text += "test_coverage_constraint_excluded " + constraint_figure.first + "\n";
  text += "test_coverage_uncollapsed " + main_uncollapsed.first + "\n";
  text += "fault_coverage_uncollapsed " + main_uncollapsed.second + "\n";
  text += "test_coverage_constraint_excluded_uncollapsed " + constraint_uncollapsed.first + "\n";
  long shift_faults = 0, shift_detected = 0;
  for (size_t f = 0; f < representatives.size(); f++)
    if (shift_path[f]) {
      shift_faults++;
      if (fault_class[f] == detected) shift_detected++;
    }
  text += "shift_path_faults " + std::to_string(shift_faults) + "\n";
  text += "chain_detected " + std::to_string(shift_detected) + "\n";
  text += "chain_detected_single_state " + std::to_string(chain_detected_single_state_) + "\n";
  text += "patterns " + std::to_string(capture_patterns) + "\n";
  text += "chain_patterns " + std::to_string(chain_patterns) + "\n";
  long random_kept = 0;
  for (auto &pattern : patterns) random_kept += pattern.random;
  text += "random_patterns " + std::to_string(random_kept) + "\n";
  text += "chains " + std::to_string(chains.size()) + "\n";
  text += "longest_chain " + std::to_string(longest) + "\n";
  text += "scan_cells " + std::to_string(chain_slot_.size()) + "\n";
  char number[64];
  snprintf(number, sizeof number, "%.0f", runtime);
  text += "runtime_s " + std::string(number) + "\n";
  text += "threads " + std::to_string(threads) + "\n";
  snprintf(number, sizeof number, "%.1f", test_time);
  text += "# test time: 1 setup cycle, (capture + chain patterns) x longest chain shifts, 1 capture cycle a capture pattern and the last unload, 40 ns each\n";
  text += "test_time_us " + std::string(number) + "\n";
  for (auto &entry : unit_counts) {
    long unit_total = 0;
    for (long value : entry.second) unit_total += value;
    auto figure = coverage(entry.second, false);
    text += "unit " + entry.first + " " + std::to_string(entry.second[detected]) + " " + std::to_string(unit_total) + " " + figure.first +
            " " + figure.second + "\n";
  }
  for (auto &entry : unit_uncollapsed) {
    long unit_total = 0;
    for (long value : entry.second) unit_total += value;
    auto figure = coverage(entry.second, false);
    text += "unit_uncollapsed " + entry.first + " " + std::to_string(entry.second[detected]) + " " + std::to_string(unit_total) + " " +
            figure.first + " " + figure.second + "\n";
  }
  save(folder + "/summary.txt", text);

  // CHAINS
  text.clear();
  for (size_t c = 0; c < chains.size(); c++) {
    const Chain &chain = chains[c];
    text += "chain " + std::to_string(c) + " " + design.ports[chain.in_port].name + " " + design.ports[chain.out_port].name + " length " +
            std::to_string(chain.cells.size()) + " parity " + std::to_string(chain.end_parity) + "\n";
  }
  for (size_t c = 0; c < chains.size(); c++)
    for (size_t k = 0; k < chains[c].cells.size(); k++) {
      const Cell &cell = cells[chains[c].cells[k].cell];
      text += std::to_string(c) + " " + std::to_string(k) + " " + std::to_string(chains[c].cells[k].in_parity) + " " +
              std::to_string(chains[c].cells[k].out_parity) + " " + design.library.cells[cell.lib].name + " " + cell.path + "\n";
    }
  save(folder + "/chains.txt", text);
}

}  // namespace atpg
