// Gateway model command line

#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "gwmodel/gwmodel.h"

using namespace gwmodel;

namespace {

const char* usage_text =
    "usage: gwmodel_cli COMMAND ARGUMENTS\n"
    "  aes KEY PLAINTEXT\n"
    "  cmac KEY [MESSAGE]\n"
    "  secoc KEY DATA_ID TFV TMAC FRESHNESS PDU\n"
    "  secoc-verify KEY DATA_ID TFV TMAC LAST_ACCEPTED SECURED_PDU\n"
    "  fr-encode [--channel A|B] [--tss N] [--dts N] [--ppi] [--null] [--sync] [--startup] [--samples]\n"
    "            FRAME_ID CYCLE PAYLOAD\n"
    "  fr-schedule [NAME=VALUE ...] [--frame SLOT:BYTES ...]\n"
    "  check-config [NAME=VALUE ...]\n"
    "  route-build TABLE_TEXT IMAGE\n"
    "  route-lookup IMAGE KEY\n"
    "  downstream-build TABLE_TEXT IMAGE\n"
    "  can-encode [--ext] [--fd] [--brs] [--esi] ID DATA\n"
    "  pack ARRIVALS [priority_flush=CYCLES] [bulk_flush=CYCLES]\n"
    "  unpack CONTAINER\n"
    "Hex arguments may be empty (\"\"). Cluster names: macrotick_ns bit_ns static_slot static_slots\n"
    "action_point_offset minislot minislot_action_point_offset minislots dynamic_slot_idle_phase symbol_window\n"
    "network_idle_time cycle tss_bits propagation_delay_ns. check-config also takes static_payload, secured\n"
    "(comma list of slots), latency_ns, core_clock_hz and flush_cycles. Defaults are the tightest schedule.\n"
    "check-config CAN names: routes (route table text), can_channels (16 or 17), and per channel N\n"
    "canN_uplink_share, canN_bus_share (bytes), canN_nominal and canN_data (PRESCALER:TSEG1:TSEG2:SJW).\n";

struct UsageError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

uint64_t number(const std::string& text, const std::string& what)
{
    size_t used = 0;
    uint64_t value = 0;
    try {
        value = std::stoull(text, &used, 0);
    } catch (const std::exception&) {
        used = 0;
    }
    if (text.empty() || used != text.size() || text[0] == '-')
        throw UsageError(what + " '" + text + "' is not a number");
    return value;
}

void need(const std::vector<std::string>& args, size_t low, size_t high)
{
    if (args.size() < low || args.size() > high)
        throw UsageError("wrong number of arguments");
}

SecocProfile profile_from(const std::vector<std::string>& args)
{
    SecocProfile profile;
    profile.data_id = static_cast<uint16_t>(number(args[1], "data ID"));
    profile.freshness_bytes = static_cast<unsigned>(number(args[2], "TFV"));
    profile.mac_bytes = static_cast<unsigned>(number(args[3], "TMAC"));
    return profile;
}

int command_aes(const std::vector<std::string>& args)
{
    need(args, 2, 2);
    std::cout << to_hex(aes128_encrypt(block_from_hex(args[0]), block_from_hex(args[1]))) << "\n";
    return 0;
}

int command_cmac(const std::vector<std::string>& args)
{
    need(args, 1, 2);
    Block key = block_from_hex(args[0]);
    Bytes message = args.size() > 1 ? from_hex(args[1]) : Bytes();
    CmacSubkeys subkeys = cmac_subkeys(key);
    std::cout << "k1   " << to_hex(subkeys.k1) << "\n";
    std::cout << "k2   " << to_hex(subkeys.k2) << "\n";
    std::cout << "cmac " << to_hex(cmac(key, message)) << "\n";
    return 0;
}

int command_secoc(const std::vector<std::string>& args)
{
    need(args, 6, 6);
    Block key = block_from_hex(args[0]);
    SecocProfile profile = profile_from(args);
    uint64_t freshness = number(args[4], "freshness");
    Bytes pdu = from_hex(args[5]);
    Bytes data = secoc_data_to_authenticate(profile.data_id, pdu, freshness);
    std::cout << "authenticate " << to_hex(data) << "\n";
    std::cout << "cmac         " << to_hex(cmac(key, data)) << "\n";
    std::cout << "secured      " << to_hex(secoc_secure(key, profile, pdu, freshness)) << "\n";
    return 0;
}

int command_secoc_verify(const std::vector<std::string>& args)
{
    need(args, 6, 6);
    SecocProfile profile = profile_from(args);
    SecocVerdict verdict = secoc_verify(block_from_hex(args[0]), profile, from_hex(args[5]), number(args[4], "last"));
    char freshness[32];
    std::snprintf(freshness, sizeof freshness, "0x%016llx", static_cast<unsigned long long>(verdict.freshness));
    std::cout << "pdu       " << to_hex(verdict.authentic_pdu) << "\n";
    std::cout << "freshness " << freshness << "\n";
    std::cout << "mac       " << (verdict.mac_ok ? "match" : "mismatch") << "\n";
    std::cout << "fresh     " << (verdict.fresh ? "yes" : "no") << "\n";
    std::cout << "verdict   " << (verdict.accepted ? "accepted" : "refused") << "\n";
    return verdict.accepted ? 0 : 1;
}

int command_fr_encode(const std::vector<std::string>& args)
{
    FlexRayFrame frame;
    FlexRayCoding coding;
    Channel channel = Channel::A;
    bool samples = false;
    std::vector<std::string> rest;
    for (size_t i = 0; i < args.size(); ++i) {
        const std::string& a = args[i];
        if ((a == "--channel" || a == "--tss" || a == "--dts") && i + 1 == args.size())
            throw UsageError(a + " needs a value");
        if (a == "--channel") {
            std::string name = args[++i];
            if (name != "A" && name != "B")
                throw UsageError("channel must be A or B");
            channel = name == "A" ? Channel::A : Channel::B;
        } else if (a == "--tss") {
            coding.tss_bits = static_cast<unsigned>(number(args[++i], "TSS"));
        } else if (a == "--dts") {
            coding.dynamic = true;
            coding.dts_low_bits = static_cast<unsigned>(number(args[++i], "DTS"));
        } else if (a == "--ppi") {
            frame.ppi = true;
        } else if (a == "--null") {
            frame.nfi = false;
        } else if (a == "--sync") {
            frame.sync = true;
        } else if (a == "--startup") {
            frame.startup = true;
        } else if (a == "--samples") {
            samples = true;
        } else {
            rest.push_back(a);
        }
    }
    need(rest, 3, 3);
    frame.frame_id = static_cast<uint16_t>(number(rest[0], "frame ID"));
    frame.cycle = static_cast<uint8_t>(number(rest[1], "cycle"));
    frame.payload = from_hex(rest[2]);

    Bytes header = flexray_header_bytes(frame);
    Bytes content = header;
    content.insert(content.end(), frame.payload.begin(), frame.payload.end());
    Bits bits = flexray_encode(frame, channel, coding);
    char crcs[64];
    std::snprintf(crcs, sizeof crcs, "header_crc 0x%03x\nframe_crc  0x%06x\n",
                  flexray_header_crc(frame.sync, frame.startup, frame.frame_id, frame.payload_words()),
                  flexray_frame_crc(content, channel));
    std::cout << "header     " << to_hex(header) << "\n" << crcs;
    std::cout << "bit_times  " << bits.size() << "\n";
    std::cout << "bits       " << bits_to_string(bits) << "\n";
    if (samples)
        std::cout << "samples    " << bits_to_string(flexray_waveform(bits)) << "\n";
    return 0;
}

void set_cluster(ClusterParameters& cluster, const std::string& name, uint32_t value)
{
    std::map<std::string, uint32_t*> fields = {
        {"macrotick_ns", &cluster.macrotick_ns},
        {"bit_ns", &cluster.bit_ns},
        {"static_slot", &cluster.static_slot},
        {"static_slots", &cluster.static_slots},
        {"action_point_offset", &cluster.action_point_offset},
        {"minislot", &cluster.minislot},
        {"minislot_action_point_offset", &cluster.minislot_action_point_offset},
        {"minislots", &cluster.minislots},
        {"dynamic_slot_idle_phase", &cluster.dynamic_slot_idle_phase},
        {"symbol_window", &cluster.symbol_window},
        {"network_idle_time", &cluster.network_idle_time},
        {"cycle", &cluster.cycle},
        {"tss_bits", &cluster.tss_bits},
        {"propagation_delay_ns", &cluster.propagation_delay_ns},
    };
    auto field = fields.find(name);
    if (field == fields.end())
        throw UsageError("unknown parameter '" + name + "'");
    *field->second = value;
}

int command_fr_schedule(const std::vector<std::string>& args)
{
    ClusterParameters cluster = tightest_schedule();
    std::vector<DynamicTraffic> traffic;
    for (size_t i = 0; i < args.size(); ++i) {
        if (args[i] == "--frame" && i + 1 < args.size()) {
            std::string spec = args[++i];
            size_t colon = spec.find(':');
            if (colon == std::string::npos)
                throw UsageError("--frame takes SLOT:BYTES");
            traffic.push_back({static_cast<uint32_t>(number(spec.substr(0, colon), "slot")),
                               static_cast<unsigned>(number(spec.substr(colon + 1), "bytes"))});
            continue;
        }
        size_t equals = args[i].find('=');
        if (equals == std::string::npos)
            throw UsageError("expected NAME=VALUE, got '" + args[i] + "'");
        set_cluster(cluster, args[i].substr(0, equals),
                    static_cast<uint32_t>(number(args[i].substr(equals + 1), args[i].substr(0, equals))));
    }

    std::cout << "max_static_payload " << max_static_payload_bytes(cluster) << " bytes\n";
    std::cout << "slot  start_ns  action_point_ns  end_ns\n";
    for (const StaticSlotTiming& slot : static_schedule(cluster))
        std::cout << slot.slot << " " << slot.start_ns << " " << slot.action_point_ns << " " << slot.end_ns << "\n";

    DynamicSegment segment = dynamic_schedule(cluster, traffic);
    std::cout << "dynamic segment " << dynamic_segment_start_ns(cluster) << " to " << dynamic_segment_end_ns(cluster)
              << " ns, " << segment.slots.size() << " slots\n";
    std::cout << "slot  first_minislot  minislots  start_ns  end_ns  frame_end_ns  dts_end_ns\n";
    for (const DynamicSlotTiming& slot : segment.slots) {
        std::cout << slot.slot << " " << slot.first_minislot << " " << slot.minislot_count << " " << slot.start_ns
                  << " " << slot.end_ns;
        if (slot.has_frame)
            std::cout << " " << slot.frame_end_ns << " " << slot.dts_end_ns;
        std::cout << "\n";
    }
    for (uint32_t slot : segment.not_sent)
        std::cout << "not sent: slot " << slot << " frame crosses the end of the dynamic segment\n";
    return 0;
}

CanBitTiming timing_from(const std::string& text, const std::string& what)
{
    std::vector<unsigned> fields;
    std::stringstream list(text);
    for (std::string item; std::getline(list, item, ':');)
        fields.push_back(static_cast<unsigned>(number(item, what)));
    if (fields.size() != 4)
        throw UsageError(what + " takes PRESCALER:TSEG1:TSEG2:SJW");
    return CanBitTiming{fields[0], fields[1], fields[2], fields[3]};
}

// Set one per-channel CAN field, named canN_FIELD
bool set_can_channel(std::vector<CanChannelConfiguration>& channels, const std::string& name,
                     const std::string& value)
{
    size_t underscore = name.find('_');
    if (name.compare(0, 3, "can") != 0 || underscore == std::string::npos || underscore == 3)
        return false;
    std::string index = name.substr(3, underscore - 3);
    if (index.find_first_not_of("0123456789") != std::string::npos)
        return false;
    unsigned channel = static_cast<unsigned>(number(index, "CAN channel"));
    if (channel >= CAN_CHANNELS_MAX)
        throw UsageError("CAN channel " + index + " does not exist");
    while (channels.size() <= channel) {
        channels.emplace_back();
        channels.back().channel = static_cast<unsigned>(channels.size() - 1);
    }
    CanChannelConfiguration& target = channels[channel];
    std::string field = name.substr(underscore + 1);
    if (field == "uplink_share")
        target.uplink_share = static_cast<unsigned>(number(value, name));
    else if (field == "bus_share")
        target.bus_share = static_cast<unsigned>(number(value, name));
    else if (field == "nominal")
        target.nominal = timing_from(value, name);
    else if (field == "data")
        target.data = timing_from(value, name);
    else
        throw UsageError("unknown CAN channel field '" + field + "'");
    return true;
}

std::string read_text(const std::string& path);

int command_check_config(const std::vector<std::string>& args)
{
    GatewayConfiguration configuration;
    configuration.cluster = tightest_schedule();
    configuration.static_payload_bytes = max_static_payload_bytes(configuration.cluster);
    configuration.priority_flush_cycles = 2750;
    unsigned can_channels = CAN_CHANNELS;
    std::vector<CanChannelConfiguration> channels;
    for (const std::string& arg : args) {
        size_t equals = arg.find('=');
        if (equals == std::string::npos)
            throw UsageError("expected NAME=VALUE, got '" + arg + "'");
        std::string name = arg.substr(0, equals);
        std::string value = arg.substr(equals + 1);
        if (name == "static_payload") {
            configuration.static_payload_bytes = static_cast<unsigned>(number(value, name));
        } else if (name == "secured") {
            std::stringstream list(value);
            for (std::string item; std::getline(list, item, ',');)
                configuration.secured_receive_slots.push_back(static_cast<uint32_t>(number(item, "slot")));
        } else if (name == "latency_ns") {
            configuration.verification_latency_ns = static_cast<int64_t>(number(value, name));
        } else if (name == "core_clock_hz") {
            configuration.core_clock_hz = static_cast<uint32_t>(number(value, name));
            configuration.verification.core_clock_hz = configuration.core_clock_hz;
        } else if (name == "flush_cycles") {
            configuration.priority_flush_cycles = static_cast<uint32_t>(number(value, name));
        } else if (name == "routes") {
            RouteParse parse = parse_route_text(read_text(value));
            if (!parse.ok)
                throw std::runtime_error(value + ": " + parse.error);
            configuration.routes = parse.entries;
        } else if (name == "can_channels") {
            can_channels = static_cast<unsigned>(number(value, name));
            if (can_channels != CAN_CHANNELS && can_channels != CAN_CHANNELS_MAX)
                throw UsageError("can_channels must be 16 or 17");
        } else if (set_can_channel(channels, name, value)) {
            continue;
        } else {
            set_cluster(configuration.cluster, name, static_cast<uint32_t>(number(value, name)));
        }
    }

    // Check every built channel, with the register defaults where no field was given
    if (channels.size() > can_channels)
        throw UsageError("CAN channel " + std::to_string(channels.size() - 1) + " needs can_channels=17");
    while (channels.size() < can_channels) {
        channels.emplace_back();
        channels.back().channel = static_cast<unsigned>(channels.size() - 1);
    }
    configuration.can_channels = channels;

    ConfigurationReport report = check_configuration(configuration);
    std::cout << "static payload          " << configuration.static_payload_bytes << " bytes of "
              << report.max_static_payload_bytes << "\n";
    std::cout << "verification latency    " << report.verification_latency_ns << " ns\n";
    if (report.shortest_following_slot)
        std::cout << "shortest following slot " << report.shortest_following_interval_ns << " ns after slot "
                  << report.shortest_following_slot << "\n";
    std::cout << "priority flush          " << configuration.priority_flush_cycles << " core cycles\n";
    for (const CanChannelConfiguration& channel : channels) {
        size_t sources = can_routed_sources(configuration.routes, channel.channel).size();
        if (sources)
            std::cout << "CAN channel " << channel.channel << " bus share   " << channel.bus_share << " bytes, "
                      << can_required_bus_share(static_cast<unsigned>(sources), channel.nominal, channel.data)
                      << " needed by " << sources << " routed sources and "
                      << can_arrival_bytes(channel.nominal, channel.data) << " bytes of arrivals\n";
    }
    for (const std::string& error : report.errors)
        std::cout << "error: " << error << "\n";
    std::cout << (report.ok() ? "configuration accepted" : "configuration refused") << "\n";
    return report.ok() ? 0 : 1;
}

std::string read_text(const std::string& path)
{
    std::ifstream input(path);
    if (!input)
        throw std::runtime_error("cannot read " + path);
    std::stringstream buffer;
    buffer << input.rdbuf();
    return buffer.str();
}

int command_route_build(const std::vector<std::string>& args)
{
    need(args, 2, 2);
    RouteParse parse = parse_route_text(read_text(args[0]));
    if (!parse.ok) {
        std::cerr << "gwmodel_cli: " << args[0] << ": " << parse.error << "\n";
        return 1;
    }
    RouteBuild build = build_route_table(parse.entries);
    if (!build.ok) {
        std::cerr << "gwmodel_cli: " << args[0] << ": " << build.error << "\n";
        return 1;
    }

    std::ofstream output(args[1]);
    for (const std::string& line : build.table.image())
        output << line << "\n";
    output.close();
    if (!output) {
        std::cerr << "gwmodel_cli: cannot write " << args[1] << "\n";
        return 1;
    }
    std::cout << parse.entries.size() << " routes: " << build.first_choice << " first choice, "
              << build.second_choice << " second choice, " << build.overflow_used << " overflow, "
              << build.relocations << " relocations\n";
    std::cout << "wrote " << args[1] << "\n";
    return 0;
}

int command_downstream_build(const std::vector<std::string>& args)
{
    need(args, 2, 2);
    RouteParse parse = parse_downstream_text(read_text(args[0]));
    if (!parse.ok) {
        std::cerr << "gwmodel_cli: " << args[0] << ": " << parse.error << "\n";
        return 1;
    }
    RouteBuild build = build_downstream_table(parse.entries);
    if (!build.ok) {
        std::cerr << "gwmodel_cli: " << args[0] << ": " << build.error << "\n";
        return 1;
    }

    // Write the image in the routing table's format, with its overflow words empty
    std::ofstream output(args[1]);
    for (const std::string& line : build.table.image())
        output << line << "\n";
    output.close();
    if (!output) {
        std::cerr << "gwmodel_cli: cannot write " << args[1] << "\n";
        return 1;
    }
    std::cout << parse.entries.size() << " routes: " << build.first_choice << " first choice, "
              << build.second_choice << " second choice, " << build.relocations << " relocations\n";
    std::cout << "wrote " << args[1] << "\n";
    return 0;
}

int command_route_lookup(const std::vector<std::string>& args)
{
    need(args, 2, 2);
    std::istringstream image(read_text(args[0]));
    RouteTable table;
    std::vector<std::string> lines;
    for (std::string line; std::getline(image, line);)
        if (!line.empty())
            lines.push_back(line);
    if (lines.size() != 2 * ROUTE_BUCKETS + ROUTE_OVERFLOW_ENTRIES)
        throw std::runtime_error(args[0] + " holds " + std::to_string(lines.size()) + " words, not " +
                                 std::to_string(2 * ROUTE_BUCKETS + ROUTE_OVERFLOW_ENTRIES));
    for (size_t i = 0; i < lines.size(); ++i) {
        RouteWord word = RouteWord::from_hex(lines[i]);
        if (i < ROUTE_BUCKETS)
            table.first[i] = word;
        else if (i < 2 * ROUTE_BUCKETS)
            table.second[i - ROUTE_BUCKETS] = word;
        else
            table.overflow[i - 2 * ROUTE_BUCKETS] = word;
    }

    uint64_t key = number(args[1], "key");
    auto result = table.lookup(key);
    char text[64];
    if (result)
        std::snprintf(text, sizeof text, "hit 0x%08x", *result);
    else
        std::snprintf(text, sizeof text, "miss");
    std::cout << text << "\n";
    return result ? 0 : 1;
}

int command_can_encode(const std::vector<std::string>& args)
{
    CanFrame frame;
    std::vector<std::string> rest;
    for (const std::string& a : args) {
        if (a == "--ext")
            frame.ide = true;
        else if (a == "--fd")
            frame.fdf = true;
        else if (a == "--brs")
            frame.brs = true;
        else if (a == "--esi")
            frame.esi = true;
        else
            rest.push_back(a);
    }
    need(rest, 2, 2);
    frame.id = static_cast<uint32_t>(number(rest[0], "ID"));
    frame.data = from_hex(rest[1]);
    CanEncoded encoded = can_encode(frame);
    char crc[32];
    std::snprintf(crc, sizeof crc, "0x%0*x", static_cast<int>((encoded.crc_width + 3) / 4), encoded.crc);
    std::cout << "crc" << encoded.crc_width << "      " << crc << "\n";
    std::cout << "stuff_bits " << encoded.dynamic_stuff_bits << "\n";
    std::cout << "bit_times  " << encoded.bits.size() << "\n";
    if (frame.brs)
        std::cout << "data_phase " << encoded.data_phase_begin << " to " << encoded.data_phase_end << "\n";
    std::cout << "bits       " << bits_to_string(encoded.bits) << "\n";
    return 0;
}

// Arrival lines: CYCLE UPLINK prio|bulk, then one of
//   fr SOURCE FRAME_ID CYCLE_COUNT MESSAGE_ID|- PAYLOAD
//   can SOURCE ID std|ext FLAGS|- PAYLOAD     (FLAGS a comma list of fd, brs, esi, rtr)
// A remote frame (rtr) gives its DLC in place of the payload.
std::vector<PackArrival> parse_arrivals(const std::string& text)
{
    std::vector<PackArrival> arrivals;
    std::istringstream input(text);
    std::string line;
    unsigned line_number = 0;
    while (std::getline(input, line)) {
        ++line_number;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        std::istringstream words(line);
        std::vector<std::string> fields;
        for (std::string word; words >> word;)
            fields.push_back(word);
        if (fields.empty())
            continue;

        std::string where = "line " + std::to_string(line_number) + ": ";
        try {
            if (fields.size() != 9 || (fields[2] != "prio" && fields[2] != "bulk") ||
                (fields[3] != "fr" && fields[3] != "can"))
                throw UsageError("expected CYCLE UPLINK prio|bulk fr|can and five fields");
            PackArrival arrival;
            arrival.cycle = number(fields[0], "cycle");
            arrival.uplink = static_cast<unsigned>(number(fields[1], "uplink"));
            arrival.priority = fields[2] == "prio";
            PackEntry& entry = arrival.entry;
            entry.source = static_cast<unsigned>(number(fields[4], "source"));
            entry.id = static_cast<uint32_t>(number(fields[5], "ID"));
            if (fields[3] == "fr") {
                entry.cycle = static_cast<uint8_t>(number(fields[6], "cycle count"));
                entry.message_id_valid = fields[7] != "-";
                if (entry.message_id_valid)
                    entry.message_id = static_cast<uint16_t>(number(fields[7], "message ID"));
            } else {
                entry.can = true;
                if (fields[6] != "std" && fields[6] != "ext")
                    throw UsageError("CAN format must be std or ext");
                entry.ide = fields[6] == "ext";
                std::stringstream flags(fields[7] == "-" ? "" : fields[7]);
                for (std::string flag; std::getline(flags, flag, ',');) {
                    if (flag == "fd")
                        entry.fdf = true;
                    else if (flag == "brs")
                        entry.brs = true;
                    else if (flag == "esi")
                        entry.esi = true;
                    else if (flag == "rtr")
                        entry.rtr = true;
                    else
                        throw UsageError("unknown CAN flag '" + flag + "'");
                }
            }
            if (entry.remote()) {
                uint64_t dlc = fields[8] == "-" ? 0 : number(fields[8], "DLC");
                if (dlc > 15)
                    throw UsageError("DLC " + fields[8] + " does not fit 4 bits");
                entry.remote_dlc = static_cast<uint8_t>(dlc);
            } else {
                entry.payload = fields[8] == "-" ? Bytes() : from_hex(fields[8]);
            }
            encode_entry(entry);
            arrivals.push_back(arrival);
        } catch (const std::exception& error) {
            throw UsageError(where + error.what());
        }
    }
    return arrivals;
}

int command_pack(const std::vector<std::string>& args)
{
    need(args, 1, 3);
    PackerSettings settings;
    for (size_t i = 1; i < args.size(); ++i) {
        size_t equals = args[i].find('=');
        std::string name = args[i].substr(0, equals);
        if (equals == std::string::npos || (name != "priority_flush" && name != "bulk_flush"))
            throw UsageError("expected priority_flush=CYCLES or bulk_flush=CYCLES");
        uint32_t value = static_cast<uint32_t>(number(args[i].substr(equals + 1), name));
        (name == "priority_flush" ? settings.priority_flush_cycles : settings.bulk_flush_cycles) = value;
    }

    std::cout << "close_cycle uplink class sequence reason barrier entries payload\n";
    for (const Container& container : pack(parse_arrivals(read_text(args[0])), settings)) {
        std::cout << container.close_cycle << " " << container.uplink << " " << (container.priority ? "prio" : "bulk")
                  << " " << container.sequence << " " << close_reason_name(container.reason) << " " << container.barrier
                  << " " << container.entries.size() << " " << to_hex(container.payload) << "\n";
    }
    return 0;
}

int command_unpack(const std::vector<std::string>& args)
{
    need(args, 1, 1);
    Unpacked unpacked = unpack_container(from_hex(args[0]));
    if (!unpacked.ok) {
        std::cerr << "gwmodel_cli unpack: " << unpacked.error << "\n";
        return 1;
    }
    std::cout << (unpacked.priority ? "prio" : "bulk") << " sequence " << unpacked.sequence << ", "
              << unpacked.entries.size() << " entries\n";
    for (const PackEntry& entry : unpacked.entries) {
        char id[32];
        std::snprintf(id, sizeof id, "0x%x", entry.id);
        std::cout << (entry.can ? "can " : "fr ") << entry.source << " " << id;
        if (entry.can)
            std::cout << (entry.ide ? " ext" : " std") << (entry.fdf ? " fd" : "") << (entry.brs ? " brs" : "")
                      << (entry.esi ? " esi" : "") << (entry.rtr ? " rtr dlc " + std::to_string(entry.remote_dlc) : "");
        else if (entry.message_id_valid) {
            std::snprintf(id, sizeof id, "0x%04x", entry.message_id);
            std::cout << " cycle " << unsigned{entry.cycle} << " message_id " << id;
        } else {
            std::cout << " cycle " << unsigned{entry.cycle};
        }
        std::cout << " " << (entry.payload.empty() ? "-" : to_hex(entry.payload)) << "\n";
    }
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 2 || !std::strcmp(argv[1], "--help") || !std::strcmp(argv[1], "-h")) {
        std::cout << usage_text;
        return argc < 2 ? 2 : 0;
    }
    std::string command = argv[1];
    std::vector<std::string> args(argv + 2, argv + argc);

    const std::map<std::string, int (*)(const std::vector<std::string>&)> commands = {
        {"aes", command_aes},
        {"cmac", command_cmac},
        {"secoc", command_secoc},
        {"secoc-verify", command_secoc_verify},
        {"fr-encode", command_fr_encode},
        {"fr-schedule", command_fr_schedule},
        {"check-config", command_check_config},
        {"route-build", command_route_build},
        {"route-lookup", command_route_lookup},
        {"downstream-build", command_downstream_build},
        {"can-encode", command_can_encode},
        {"pack", command_pack},
        {"unpack", command_unpack},
    };
    auto entry = commands.find(command);
    if (entry == commands.end()) {
        std::cerr << "gwmodel_cli: unknown command '" << command << "'\n" << usage_text;
        return 2;
    }

    try {
        return entry->second(args);
    } catch (const UsageError& error) {
        std::cerr << "gwmodel_cli " << command << ": " << error.what() << "\n" << usage_text;
        return 2;
    } catch (const std::exception& error) {
        std::cerr << "gwmodel_cli " << command << ": " << error.what() << "\n";
        return 2;
    }
}
