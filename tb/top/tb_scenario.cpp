// Scenario file reader
#include "tb_scenario.h"

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

namespace tb {

static std::string trim(const std::string& text) {
    const auto first = text.find_first_not_of(" \t\r");
    if (first == std::string::npos) return "";
    const auto last = text.find_last_not_of(" \t\r");
    return text.substr(first, last - first + 1);
}

// Split "name=value" tokens after the leading word
static Item parse_item(std::istringstream& line) {
    Item item;
    line >> item.kind;
    std::string token;
    while (line >> token) {
        const auto eq = token.find('=');
        if (eq == std::string::npos) {
            item.args[token] = "1";
        } else {
            item.args[token.substr(0, eq)] = token.substr(eq + 1);
        }
    }
    return item;
}

bool Scenario::load(const std::string& path, std::string& error) {
    std::ifstream file(path);
    if (!file) {
        error = "cannot open " + path;
        return false;
    }
    std::string raw;
    int number = 0;
    while (std::getline(file, raw)) {
        number++;
        const auto hash = raw.find('#');
        const std::string text = trim(hash == std::string::npos ? raw : raw.substr(0, hash));
        if (text.empty()) continue;
        std::istringstream line(text);
        std::string key;
        line >> key;
        if (key == "fault") {
            faults.push_back(parse_item(line));
        } else if (key == "event") {
            events.push_back(parse_item(line));
        } else {
            std::string rest;
            std::getline(line, rest);
            rest = trim(rest);
            if (rest.empty()) {
                error = path + ":" + std::to_string(number) + ": key without a value: " + key;
                return false;
            }
            values[key] = rest;
        }
    }
    return true;
}

std::string Scenario::text(const std::string& key, const std::string& fallback) const {
    const auto found = values.find(key);
    return found == values.end() ? fallback : found->second;
}

double Scenario::number(const std::string& key, double fallback) const {
    const auto found = values.find(key);
    if (found == values.end()) return fallback;
    char* end = nullptr;
    const double value = std::strtod(found->second.c_str(), &end);
    if (end == found->second.c_str()) {
        std::fprintf(stderr, "scenario: %s is not a number: %s\n", key.c_str(), found->second.c_str());
        std::exit(2);
    }
    return value;
}

double Item::number(const std::string& key, double fallback) const {
    const auto found = args.find(key);
    if (found == args.end()) return fallback;
    char* end = nullptr;
    const double value = std::strtod(found->second.c_str(), &end);
    if (end == found->second.c_str()) {
        std::fprintf(stderr, "scenario: %s %s is not a number: %s\n", kind.c_str(), key.c_str(),
                     found->second.c_str());
        std::exit(2);
    }
    return value;
}

bool Item::has(const std::string& key) const { return args.count(key) != 0; }

}  // namespace tb
