# a store or atomic head no longer held behind an older entry of the other channel
s/ && (ordered\[1 - channel\] || head_store\[channel\]))$/ \&\& ordered[1 - channel])/
