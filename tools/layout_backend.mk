# Layout tool options after placement

# Bound the tree's skew to 30 ps, since the layout tool's tree builder
# otherwise trades skew against data-path slack.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 30 -apply_ndr root_only
